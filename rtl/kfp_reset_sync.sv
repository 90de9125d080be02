// ---------------------------------------------------------------------------
// kfp_reset_sync.sv : reset synchroniser with test bypass
// ---------------------------------------------------------------------------

module kfp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_out_n
);

  logic sync_meta_n;
  logic sync_out_n;

  // asynchronous assertion, synchronised release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_meta_n <= 1'b0;
      sync_out_n  <= 1'b0;
    end else begin
      sync_meta_n <= 1'b1;
      sync_out_n  <= sync_meta_n;
    end
  end

  // Chained synchronisers take rst_sync_n, so that test_mode never reaches
  // an asynchronous clear.
  assign rst_sync_n = sync_out_n;
  assign rst_out_n  = test_mode ? test_rst_n : sync_out_n;

endmodule
