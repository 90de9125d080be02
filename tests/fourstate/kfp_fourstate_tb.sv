// ---------------------------------------------------------------------------
// kfp_fourstate_tb.sv : no unknown control output after reset
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module kfp_fourstate_tb;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #471 clk_core = ~clk_core;
  always #4000 clk_reg = ~clk_reg;

  // Ports
  logic          srs_tvalid = 1'b0;
  logic          srs_tready;
  logic [63:0]   srs_tdata = '0;
  logic [7:0]    srs_tuser = '0;
  logic          srs_tlast = 1'b0;
  logic          pred_tvalid;
  logic [127:0]  pred_tdata;
  logic [8:0]    pred_tuser;
  logic          pred_tlast;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [16:0]   scan_out;

  kfp_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .srs_tvalid  (srs_tvalid),
    .srs_tready  (srs_tready),
    .srs_tdata   (srs_tdata),
    .srs_tuser   (srs_tuser),
    .srs_tlast   (srs_tlast),
    .pred_tvalid (pred_tvalid),
    .pred_tready (1'b1),
    .pred_tdata  (pred_tdata),
    .pred_tuser  (pred_tuser),
    .pred_tlast  (pred_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // Control outputs at the ports and at every partition edge
  logic [31:0] control;
  assign control = {srs_tready, pred_tvalid, pred_tlast, reg_ack,
                    dut.u_tile0.obs_ready, dut.u_tile0.ret_valid, dut.u_tile0.cfg_ack,
                    dut.u_tile1.obs_ready, dut.u_tile1.ret_valid, dut.u_tile1.cfg_ack,
                    dut.u_tile2.obs_ready, dut.u_tile2.ret_valid, dut.u_tile2.cfg_ack,
                    dut.u_tile3.obs_ready, dut.u_tile3.ret_valid, dut.u_tile3.cfg_ack,
                    dut.u_pred.ret0_ready, dut.u_pred.ret1_ready, dut.u_pred.ret2_ready,
                    dut.u_pred.ret3_ready, dut.u_pred.out_valid, dut.u_pred.out_last,
                    dut.u_pred.cfg_ack, 9'd0};

  int errors = 0;
  int beats = 0;
  bit watching = 1'b0;

  always @(posedge clk_core) begin
    if (pred_tvalid === 1'b1) begin
      beats++;
    end
  end

  always @(negedge clk_core) begin
    if (watching && $isunknown(control)) begin
      $error("unknown control output %b at %0t", control, $time);
      errors++;
    end
  end

  // Register access on the register clock
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // One SRS packet at full rate
  task automatic packet(input logic [7:0] track);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk_core);
      srs_tvalid = 1'b1;
      srs_tdata = {16'(beat), 16'h0100, 16'h0200, 16'h0100};
      srs_tuser = track;
      srs_tlast = (beat == 3);
      do @(posedge clk_core); while (srs_tready !== 1'b1);
    end
    @(negedge clk_core);
    srs_tvalid = 1'b0;
    srs_tlast = 1'b0;
  endtask

  initial begin
    // Resets held for 4 register cycles, as for power-up
    repeat (4) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);
    watching = 1'b1;

    // An access and a packet after reset
    access(1'b0, 16'h0000, 32'd0);
    if (reg_rdata !== 32'h4b46_5001) begin
      $error("ID read %h", reg_rdata);
      errors++;
    end
    access(1'b1, 16'h1005, 32'h0800_2020);
    access(1'b1, 16'h3005, 32'h1000_2000);
    packet(8'd5);
    repeat (3000) @(posedge clk_core);
    if (beats != 32) begin
      $error("%0d prediction beats, expected one packet of 32", beats);
      errors++;
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS at %0t ps, %0d beats", $time, beats);
    end else begin
      $display("FOURSTATE FAIL %0d", errors);
    end
    $finish;
  end

endmodule
