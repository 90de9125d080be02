// ---------------------------------------------------------------------------
// kfp_top_slice.sv : stream register slice, registered both ways
// ---------------------------------------------------------------------------

module kfp_top_slice #(
  parameter int WIDTH = 8,
  parameter int CTRL  = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_in_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_ready_q;
  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_in;
  logic             main_free;
  logic             skid_valid_next;
  logic             port_rst_n;

  assign take_in   = in_valid & in_ready_q;
  assign main_free = ~main_valid | out_ready;

  // skid holds the beat that arrives while the output stalls
  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid && main_free) begin
      skid_valid_next = 1'b0;
    end else if (take_in && !main_free) begin
      skid_valid_next = 1'b1;
    end
  end

  // valid flags and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take_in;
      end
      skid_valid <= skid_valid_next;
      in_ready_q <= ~skid_valid_next;
    end
  end

  // Only the low CTRL bits (last, user) reset, so that no control output is
  // unknown while the wide data stays without a reset.
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data[WIDTH-1:CTRL] <= skid_data[WIDTH-1:CTRL];
      end else if (take_in) begin
        main_data[WIDTH-1:CTRL] <= in_data[WIDTH-1:CTRL];
      end
    end
    if (take_in && !main_free) begin
      skid_data[WIDTH-1:CTRL] <= in_data[WIDTH-1:CTRL];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_data[CTRL-1:0] <= '0;
      skid_data[CTRL-1:0] <= '0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          main_data[CTRL-1:0] <= skid_data[CTRL-1:0];
        end else if (take_in) begin
          main_data[CTRL-1:0] <= in_data[CTRL-1:0];
        end
      end
      if (take_in && !main_free) begin
        skid_data[CTRL-1:0] <= in_data[CTRL-1:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Port mask
  // -------------------------------------------------------------------------

  // Each slice synchronises the core reset pin itself, so the mask is driven
  // from a flop beside its own port and not across the die. The assertion
  // stays asynchronous, so both handshakes drop as soon as the reset is
  // asserted and no transfer is taken at the edge on which the slice clears.
  kfp_reset_sync u_sync_port (
    .clk        (clk),
    .rst_in_n   (port_rst_in_n),
    .test_rst_n (port_rst_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (),
    .rst_out_n  (port_rst_n)
  );

  assign in_ready  = in_ready_q & port_rst_n;
  assign out_valid = main_valid & port_rst_n;
  assign out_data  = main_data;

endmodule
