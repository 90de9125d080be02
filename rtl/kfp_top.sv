// ---------------------------------------------------------------------------
// kfp_top.sv : Panaji-KFP top level
// ---------------------------------------------------------------------------

module kfp_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         srs_tvalid,
  output logic         srs_tready,
  input  logic [63:0]  srs_tdata,
  input  logic [7:0]   srs_tuser,
  input  logic         srs_tlast,

  output logic         pred_tvalid,
  input  logic         pred_tready,
  output logic [127:0] pred_tdata,
  output logic [8:0]   pred_tuser,
  output logic         pred_tlast,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic       core_rst_n;
  logic       reg_rst_n;
  logic       core_rst_reg_n;
  logic       reg_rst_core_n;
  logic       reg_rst_loop_n;
  logic       core_rst_back_n;
  logic [3:0] tile_rst_n;
  logic       pred_rst_n;

  kfp_top_reset u_reset (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .core_rst_reg_n  (core_rst_reg_n),
    .reg_rst_core_n  (reg_rst_core_n),
    .reg_rst_loop_n  (reg_rst_loop_n),
    .core_rst_back_n (core_rst_back_n),
    .tile_rst_n      (tile_rst_n),
    .pred_rst_n      (pred_rst_n)
  );

  // -------------------------------------------------------------------------
  // SRS input and distribution
  // -------------------------------------------------------------------------

  logic             packet_valid;
  logic             packet_ready;
  logic [63:0]      packet_data;
  logic [7:0]       packet_track;
  logic             packet_last;
  logic             drop_pulse;
  logic [15:0]      drop_count;
  logic [3:0]       obs_valid;
  logic [3:0]       obs_ready;
  logic [3:0][63:0] obs_data;
  logic [3:0][5:0]  obs_track;
  logic [3:0]       obs_last;

  kfp_top_srs u_srs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_in_n (rst_core_n),
    .test_mode     (test_mode),
    .srs_tvalid    (srs_tvalid),
    .srs_tready    (srs_tready),
    .srs_tdata     (srs_tdata),
    .srs_tuser     (srs_tuser),
    .srs_tlast     (srs_tlast),
    .out_valid     (packet_valid),
    .out_ready     (packet_ready),
    .out_data      (packet_data),
    .out_track     (packet_track),
    .out_last      (packet_last),
    .drop_pulse    (drop_pulse),
    .drop_count    (drop_count)
  );

  kfp_top_dist u_dist (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (packet_valid),
    .in_ready  (packet_ready),
    .in_data   (packet_data),
    .in_track  (packet_track),
    .in_last   (packet_last),
    .obs_valid (obs_valid),
    .obs_ready (obs_ready),
    .obs_data  (obs_data),
    .obs_track (obs_track),
    .obs_last  (obs_last)
  );

  // -------------------------------------------------------------------------
  // Register port and configuration bus
  // -------------------------------------------------------------------------

  logic [2:0]       symbols_per_slot;
  logic [4:0]       cfg_req;
  logic [4:0]       cfg_we;
  logic [4:0][15:0] cfg_addr;
  logic [4:0][31:0] cfg_wdata;
  logic [4:0]       cfg_ack;
  logic [4:0][31:0] cfg_rdata;

  kfp_top_reg u_reg (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_rst_reg_n   (core_rst_reg_n),
    .reg_rst_core_n   (reg_rst_core_n),
    .reg_rst_loop_n   (reg_rst_loop_n),
    .core_rst_back_n  (core_rst_back_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .drop_pulse       (drop_pulse),
    .drop_count       (drop_count),
    .symbols_per_slot (symbols_per_slot),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // -------------------------------------------------------------------------
  // Tiles, west to east around the predictor
  // -------------------------------------------------------------------------

  logic [3:0]        ret_valid;
  logic [3:0]        ret_ready;
  logic [3:0][255:0] ret_state;
  logic [3:0][5:0]   ret_track;
  logic [3:0][11:0]  ret_coef;
  logic [15:0]       chain_tile0;
  logic [15:0]       chain_tile1;
  logic [15:0]       chain_pred;
  logic [15:0]       chain_tile2;
  logic [15:0]       chain_tile3;

  kfp_tile u_tile0 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:0]),
    .scan_out  (chain_tile0),
    .obs_valid (obs_valid[0]),
    .obs_ready (obs_ready[0]),
    .obs_last  (obs_last[0]),
    .obs_data  (obs_data[0]),
    .obs_track (obs_track[0]),
    .ret_valid (ret_valid[0]),
    .ret_ready (ret_ready[0]),
    .ret_state (ret_state[0]),
    .ret_track (ret_track[0]),
    .ret_coef  (ret_coef[0]),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_wdata (cfg_wdata[0]),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0])
  );

  kfp_tile u_tile1 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain_tile0),
    .scan_out  (chain_tile1),
    .obs_valid (obs_valid[1]),
    .obs_ready (obs_ready[1]),
    .obs_last  (obs_last[1]),
    .obs_data  (obs_data[1]),
    .obs_track (obs_track[1]),
    .ret_valid (ret_valid[1]),
    .ret_ready (ret_ready[1]),
    .ret_state (ret_state[1]),
    .ret_track (ret_track[1]),
    .ret_coef  (ret_coef[1]),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_wdata (cfg_wdata[1]),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1])
  );

  kfp_tile u_tile2 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain_pred),
    .scan_out  (chain_tile2),
    .obs_valid (obs_valid[2]),
    .obs_ready (obs_ready[2]),
    .obs_last  (obs_last[2]),
    .obs_data  (obs_data[2]),
    .obs_track (obs_track[2]),
    .ret_valid (ret_valid[2]),
    .ret_ready (ret_ready[2]),
    .ret_state (ret_state[2]),
    .ret_track (ret_track[2]),
    .ret_coef  (ret_coef[2]),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_wdata (cfg_wdata[2]),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2])
  );

  kfp_tile u_tile3 (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain_tile2),
    .scan_out  (chain_tile3),
    .obs_valid (obs_valid[3]),
    .obs_ready (obs_ready[3]),
    .obs_last  (obs_last[3]),
    .obs_data  (obs_data[3]),
    .obs_track (obs_track[3]),
    .ret_valid (ret_valid[3]),
    .ret_ready (ret_ready[3]),
    .ret_state (ret_state[3]),
    .ret_track (ret_track[3]),
    .ret_coef  (ret_coef[3]),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_wdata (cfg_wdata[3]),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3])
  );

  // -------------------------------------------------------------------------
  // Predictor and output slice
  // -------------------------------------------------------------------------

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [8:0]   out_user;
  logic         out_last;

  kfp_pred u_pred (
    .clk_core         (clk_core),
    .rst_n            (pred_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (chain_tile1),
    .scan_out         (chain_pred),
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
    .symbols_per_slot (symbols_per_slot),
    .cfg_req          (cfg_req[4]),
    .cfg_we           (cfg_we[4]),
    .cfg_addr         (cfg_addr[4]),
    .cfg_wdata        (cfg_wdata[4]),
    .cfg_ack          (cfg_ack[4]),
    .cfg_rdata        (cfg_rdata[4]),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_user         (out_user)
  );

  kfp_top_slice #(
    .WIDTH (138),
    .CTRL  (10)
  ) u_pred_out (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_in_n (rst_core_n),
    .test_mode     (test_mode),
    .in_valid      (out_valid),
    .in_ready      (out_ready),
    .in_data       ({out_data, out_user, out_last}),
    .out_valid     (pred_tvalid),
    .out_ready     (pred_tready),
    .out_data      ({pred_tdata, pred_tuser, pred_tlast})
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  // Chains 0 to 15 end at the last tile of the row. The top's own flops and
  // chain 16 (register clock) are stitched in layout.
  assign scan_out[15:0] = chain_tile3;
  assign scan_out[16]   = 1'b0;

endmodule
