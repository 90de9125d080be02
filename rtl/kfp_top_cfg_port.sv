// ---------------------------------------------------------------------------
// kfp_top_cfg_port.sv : configuration bus registers beside one partition
// ---------------------------------------------------------------------------

module kfp_top_cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,

  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  logic        ack_q;
  logic [31:0] rdata_q;

  // request held until the registered acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      cfg_we  <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      ack_q <= cfg_ack;
      if (start) begin
        cfg_req <= 1'b1;
        cfg_we  <= we;
      end else if (ack_q) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // address and data stay stable while the request is high
  always_ff @(posedge clk) begin
    rdata_q <= cfg_rdata;
    if (start) begin
      cfg_addr  <= addr;
      cfg_wdata <= wdata;
    end
  end

  assign done  = ack_q & cfg_req;
  assign rdata = rdata_q;

endmodule
