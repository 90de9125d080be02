// ---------------------------------------------------------------------------
// tb_cfg_responder.sv : configuration bus slave model for the crossing bench
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_cfg_responder #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  int          delay_max,
  input  int          long_percent,
  output logic        exec_valid,
  output logic        exec_we,
  output logic [31:0] exec_wdata,
  output logic [31:0] exec_rdata,
  output int          errors
);

  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        seen_low;
  logic        busy;
  logic        cur_we;
  logic [15:0] cur_addr;
  logic [31:0] cur_wdata;
  int          count;
  logic [31:0] mem [int];

  initial errors = 0;

  // input and output registers, as in a partition
  always @(posedge clk) begin
    req_q   <= cfg_req;
    we_q    <= cfg_we;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // A new request is taken only after the request was seen low, because
  // the request stays high for a few cycles after the acknowledge.
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      busy       <= 1'b0;
      seen_low   <= 1'b0;
      exec_valid <= 1'b0;
    end else begin
      cfg_ack    <= 1'b0;
      exec_valid <= 1'b0;
      if (!req_q) begin
        seen_low <= 1'b1;
      end
      if (busy) begin
        if (!req_q) begin
          $display("ERROR responder %0d: request dropped before acknowledge", INDEX);
          errors = errors + 1;
        end else if (we_q != cur_we || addr_q != cur_addr || wdata_q != cur_wdata) begin
          $display("ERROR responder %0d: request changed while held", INDEX);
          errors = errors + 1;
        end
        if (count == 0) begin
          busy       <= 1'b0;
          seen_low   <= 1'b0;
          cfg_ack    <= 1'b1;
          exec_valid <= 1'b1;
          exec_we    <= cur_we;
          exec_wdata <= cur_wdata;
          if (cur_we) begin
            mem[int'(cur_addr)] = cur_wdata;
            cfg_rdata  <= 32'hffff_ffff;
            exec_rdata <= 32'd0;
          end else if (mem.exists(int'(cur_addr))) begin
            cfg_rdata  <= mem[int'(cur_addr)];
            exec_rdata <= mem[int'(cur_addr)];
          end else begin
            cfg_rdata  <= {12'h5a0, 4'(INDEX), cur_addr};
            exec_rdata <= {12'h5a0, 4'(INDEX), cur_addr};
          end
        end else begin
          count <= count - 1;
        end
      end else if (req_q && seen_low) begin
        busy      <= 1'b1;
        cur_we    <= we_q;
        cur_addr  <= addr_q;
        cur_wdata <= wdata_q;
        if ($urandom_range(99) < long_percent) begin
          count <= $urandom_range(400, 100);
        end else begin
          count <= $urandom_range(delay_max);
        end
      end
    end
  end

endmodule
