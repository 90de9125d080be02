// ---------------------------------------------------------------------------
// kfp_tile_return.sv : registered return port
// ---------------------------------------------------------------------------

module kfp_tile_return (
  input  logic         clk,
  input  logic         rst_n,

  // from the write-back
  input  logic         load_low,
  input  logic         load_high,
  input  logic [127:0] load_word,
  input  logic [5:0]   load_track,
  input  logic [11:0]  load_coef,
  output logic         busy,

  // return port
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_state,
  output logic [5:0]   ret_track,
  output logic [11:0]  ret_coef
);

  // The data register loads only while ret_valid is low, so ret_ready
  // reaches no flop but ret_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else if (load_high) begin
      ret_valid <= 1'b1;
    end else if (ret_ready) begin
      ret_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_low) begin
      ret_state[127:0] <= load_word;
    end
    if (load_high) begin
      ret_state[255:128] <= load_word;
      ret_track          <= load_track;
      ret_coef           <= load_coef;
    end
  end

  assign busy = ret_valid;

endmodule
