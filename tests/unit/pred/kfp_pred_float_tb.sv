// ---------------------------------------------------------------------------
// kfp_pred_float_tb.sv : predictor outputs for the double-precision check
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module kfp_pred_float_tb;

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  localparam int MAX_RETURNS = 64;
  localparam int BEATS       = 32;
  localparam int PERIOD      = 943;

  logic [275:0] returns_mem [MAX_RETURNS];
  logic [63:0]  beams_mem   [256];
  logic [31:0]  config_mem  [2];

  string prefix;
  string dump_name;
  int    dump_file;
  int    n_returns;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   ret_valid = '0;
  logic [3:0]   ret_ready;
  logic [255:0] ret_state [4];
  logic [5:0]   ret_track [4];
  logic [11:0]  ret_coef  [4];
  logic [2:0]   symbols = 3'd0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic [8:0]   out_user;
  logic [15:0]  scan_out;

  always #(PERIOD / 2) clk = !clk;

  kfp_pred u_dut (
    .clk_core         (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .ret0_valid       (ret_valid[0]),
    .ret0_ready       (ret_ready[0]),
    .ret0_state       (ret_state[0]),
    .ret0_track       (ret_track[0]),
    .ret0_coef        (ret_coef[0]),
    .ret1_valid       (ret_valid[1]),
    .ret1_ready       (ret_ready[1]),
    .ret1_state       (ret_state[1]),
    .ret1_track       (ret_track[1]),
    .ret1_coef        (ret_coef[1]),
    .ret2_valid       (ret_valid[2]),
    .ret2_ready       (ret_ready[2]),
    .ret2_state       (ret_state[2]),
    .ret2_track       (ret_track[2]),
    .ret2_coef        (ret_coef[2]),
    .ret3_valid       (ret_valid[3]),
    .ret3_ready       (ret_ready[3]),
    .ret3_state       (ret_state[3]),
    .ret3_track       (ret_track[3]),
    .ret3_coef        (ret_coef[3]),
    .symbols_per_slot (symbols),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .out_valid        (out_valid),
    .out_ready        (1'b1),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_user         (out_user)
  );

  // -------------------------------------------------------------------------
  // Configuration bus
  // -------------------------------------------------------------------------
  task automatic cfg_write(input logic [15:0] address, input logic [31:0] wdata);
    @(negedge clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= address;
    cfg_wdata <= wdata;
    do begin
      @(negedge clk);
    end while (!cfg_ack);
    repeat (2) @(negedge clk);
    cfg_req <= 1'b0;
    @(negedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Output dump
  // -------------------------------------------------------------------------
  int packets = 0;
  int beat_count = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      $fwrite(dump_file, "%03h %01h %032h\n", out_user, out_last, out_data);
      beat_count = (beat_count + 1) % BEATS;
      if (beat_count == 0) begin
        packets++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  // One return at a time, each after the previous packet has left, so that
  // the dump holds the packets in the order of the returns.
  initial begin
    if (!$value$plusargs("case=%s", prefix) || !$value$plusargs("dump=%s", dump_name)) begin
      $fatal(1, "+case=PREFIX and +dump=FILE are needed");
    end
    $readmemh({prefix, "_returns.hex"}, returns_mem);
    $readmemh({prefix, "_beams.hex"}, beams_mem);
    $readmemh({prefix, "_config.hex"}, config_mem);
    symbols = config_mem[0][2:0];
    n_returns = int'(config_mem[1]);
    if (n_returns < 1 || n_returns > MAX_RETURNS) begin
      $fatal(1, "bad return count %0d in %s_config.hex", n_returns, prefix);
    end
    dump_file = $fopen(dump_name, "w");

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int track = 0; track < 256; track++) begin
      cfg_write(16'h2000 + 16'(2 * track), beams_mem[track][31:0]);
      cfg_write(16'h2001 + 16'(2 * track), beams_mem[track][63:32]);
    end

    for (int index = 0; index < n_returns; index++) begin
      int port;
      port = int'(returns_mem[index][275:274]);
      @(negedge clk);
      ret_valid[port] <= 1'b1;
      ret_state[port] <= returns_mem[index][255:0];
      ret_track[port] <= returns_mem[index][273:268];
      ret_coef[port] <= returns_mem[index][267:256];
      while (!ret_ready[port]) begin
        @(negedge clk);
      end
      @(negedge clk);
      ret_valid[port] <= 1'b0;
      fork
        begin
          wait (packets == index + 1);
        end
        begin
          repeat (2000) @(posedge clk);
          $fatal(1, "no packet for return %0d", index);
        end
      join_any
      disable fork;
    end

    repeat (20) @(posedge clk);
    $fclose(dump_file);
    $display("DONE %s: %0d packets", prefix, packets);
    $finish;
  end

endmodule
