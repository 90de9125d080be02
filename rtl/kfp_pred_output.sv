// ---------------------------------------------------------------------------
// kfp_pred_output.sv : registered prediction stream port
// ---------------------------------------------------------------------------

module kfp_pred_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [8:0]   beat_user,
  input  logic         beat_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [8:0]   out_user,
  output logic         out_last
);

  // -------------------------------------------------------------------------
  // Port register and skid register
  // -------------------------------------------------------------------------
  // The upstream ready comes from the skid flag, so out_ready only reaches
  // the load enables of the port register and the skid register. A beat
  // is withdrawn as rst_n falls, one cycle before the registered reset.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [8:0]   skid_user;
  logic         skid_last;
  logic         accept;
  logic         advance;

  always_comb begin
    beat_ready = !skid_valid;
    accept = beat_valid && beat_ready;
    advance = !out_valid || out_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rst_port_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : beat_data;
      out_user <= skid_valid ? skid_user : beat_user;
      out_last <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && accept) begin
      skid_data <= beat_data;
      skid_user <= beat_user;
      skid_last <= beat_last;
    end
  end

endmodule
