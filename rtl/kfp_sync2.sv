// ---------------------------------------------------------------------------
// kfp_sync2.sv : two-flop synchroniser
// ---------------------------------------------------------------------------

module kfp_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  // No reset, so the output follows the source through a reset of either
  // domain and a handshake never restarts from a forced value.
  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
