// ---------------------------------------------------------------------------
// kfp_pred.sv : predictor partition
// ---------------------------------------------------------------------------

module kfp_pred (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ret0_valid,
  output logic         ret0_ready,
  input  logic [255:0] ret0_state,
  input  logic [5:0]   ret0_track,
  input  logic [11:0]  ret0_coef,
  input  logic         ret1_valid,
  output logic         ret1_ready,
  input  logic [255:0] ret1_state,
  input  logic [5:0]   ret1_track,
  input  logic [11:0]  ret1_coef,
  input  logic         ret2_valid,
  output logic         ret2_ready,
  input  logic [255:0] ret2_state,
  input  logic [5:0]   ret2_track,
  input  logic [11:0]  ret2_coef,
  input  logic         ret3_valid,
  output logic         ret3_ready,
  input  logic [255:0] ret3_state,
  input  logic [5:0]   ret3_track,
  input  logic [11:0]  ret3_coef,

  input  logic [2:0]   symbols_per_slot,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic [8:0]   out_user
);

  // Chains are stitched in layout; scan_en and scan_in are used there
  assign scan_out = 16'd0;

  // -------------------------------------------------------------------------
  // Reset and static configuration
  // -------------------------------------------------------------------------
  // In test mode the reset comes straight from the port, as in the tiles, so
  // that capture does not depend on the reset register's scan state.
  logic       rst_n_q;
  logic       reset_n;
  logic [2:0] symbols;

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
    symbols <= symbols_per_slot;
  end

  assign reset_n = test_mode ? rst_n : rst_n_q;

  // -------------------------------------------------------------------------
  // Return ports
  // -------------------------------------------------------------------------
  logic         sel_valid;
  logic         sel_lock;
  logic         sel_take;
  logic [255:0] sel_state;
  logic [7:0]   sel_track;
  logic [11:0]  sel_coef;
  logic [3:0]   ret_ready;

  kfp_pred_return u_return (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .rst_port_n (rst_n),
    .ret_valid ({ret3_valid, ret2_valid, ret1_valid, ret0_valid}),
    .ret_ready (ret_ready),
    .ret_state ({ret3_state, ret2_state, ret1_state, ret0_state}),
    .ret_track ({ret3_track, ret2_track, ret1_track, ret0_track}),
    .ret_coef  ({ret3_coef, ret2_coef, ret1_coef, ret0_coef}),
    .sel_valid (sel_valid),
    .sel_lock  (sel_lock),
    .sel_take  (sel_take),
    .sel_state (sel_state),
    .sel_track (sel_track),
    .sel_coef  (sel_coef)
  );

  always_comb begin
    ret0_ready = ret_ready[0];
    ret1_ready = ret_ready[1];
    ret2_ready = ret_ready[2];
    ret3_ready = ret_ready[3];
  end

  // -------------------------------------------------------------------------
  // Transition
  // -------------------------------------------------------------------------
  logic         beam_read;
  logic [7:0]   beam_track;
  logic         mac_horizon_one;
  logic         mac_take;
  logic         job_valid;
  logic [7:0]   job_track;
  logic [255:0] job_state;
  logic [24:0]  power_one;
  logic [24:0]  power_two;

  kfp_pred_transition u_transition (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .symbols         (symbols),
    .sel_valid       (sel_valid),
    .sel_lock        (sel_lock),
    .sel_take        (sel_take),
    .sel_state       (sel_state),
    .sel_track       (sel_track),
    .sel_coef        (sel_coef),
    .beam_read       (beam_read),
    .beam_track      (beam_track),
    .mac_horizon_one (mac_horizon_one),
    .mac_take        (mac_take),
    .job_valid       (job_valid),
    .job_track       (job_track),
    .job_state       (job_state),
    .power_one       (power_one),
    .power_two       (power_two)
  );

  // -------------------------------------------------------------------------
  // Beam SRAM, basis and configuration
  // -------------------------------------------------------------------------
  logic             beam_en;
  logic             beam_we;
  logic [7:0]       beam_addr;
  logic [63:0]      beam_wdata;
  logic [63:0]      beam_rdata;
  logic             cfg_request;
  logic             cfg_write;
  logic [7:0]       cfg_track;
  logic [63:0]      cfg_word;
  logic             cfg_grant;
  logic [63:0]      cfg_read_word;
  logic             seq_valid;
  logic [4:0]       seq_pair;
  logic [2:0]       seq_beam;
  logic [1:0][14:0] cos_magnitude;
  logic [1:0][14:0] sin_magnitude;
  logic [1:0]       cos_negative;
  logic [1:0]       sin_negative;

  kfp_sram_256x64 u_sram_beam (
    .clk   (clk_core),
    .en    (beam_en),
    .we    (beam_we),
    .addr  (beam_addr),
    .wdata (beam_wdata),
    .rdata (beam_rdata)
  );

  kfp_pred_basis u_basis (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .beam_read     (beam_read),
    .beam_track    (beam_track),
    .mac_take      (mac_take),
    .cfg_request   (cfg_request),
    .cfg_write     (cfg_write),
    .cfg_track     (cfg_track),
    .cfg_wdata     (cfg_word),
    .cfg_grant     (cfg_grant),
    .cfg_rdata     (cfg_read_word),
    .sram_en       (beam_en),
    .sram_we       (beam_we),
    .sram_addr     (beam_addr),
    .sram_wdata    (beam_wdata),
    .sram_rdata    (beam_rdata),
    .seq_valid     (seq_valid),
    .seq_pair      (seq_pair),
    .seq_beam      (seq_beam),
    .cos_magnitude (cos_magnitude),
    .sin_magnitude (sin_magnitude),
    .cos_negative  (cos_negative),
    .sin_negative  (sin_negative)
  );

  kfp_pred_cfg u_cfg (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .rst_port_n   (rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .beam_request (cfg_request),
    .beam_write   (cfg_write),
    .beam_track   (cfg_track),
    .beam_wdata   (cfg_word),
    .beam_grant   (cfg_grant),
    .beam_rdata   (cfg_read_word)
  );

  // -------------------------------------------------------------------------
  // Multiply-accumulate lanes
  // -------------------------------------------------------------------------
  logic             space;
  logic             result_valid;
  logic [1:0]       result_position;
  logic [1:0][31:0] result;

  kfp_pred_mac u_mac (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .job_valid      (job_valid),
    .job_state      (job_state),
    .power_one      (power_one),
    .power_two      (power_two),
    .space          (space),
    .take           (mac_take),
    .horizon_one    (mac_horizon_one),
    .seq_valid      (seq_valid),
    .seq_pair       (seq_pair),
    .seq_beam       (seq_beam),
    .cos_magnitude  (cos_magnitude),
    .sin_magnitude  (sin_magnitude),
    .cos_negative   (cos_negative),
    .sin_negative   (sin_negative),
    .result_valid   (result_valid),
    .result_position (result_position),
    .result         (result)
  );

  // -------------------------------------------------------------------------
  // Output buffer and stream
  // -------------------------------------------------------------------------
  logic [1:0]        out_en;
  logic [1:0]        out_we;
  logic [1:0][5:0]   out_addr;
  logic [255:0]      out_wdata;
  logic [1:0][255:0] out_rdata;
  logic              beat_valid;
  logic              beat_ready;
  logic [127:0]      beat_data;
  logic [8:0]        beat_user;
  logic              beat_last;

  kfp_sram_64x256 u_sram_out0 (
    .clk   (clk_core),
    .en    (out_en[0]),
    .we    (out_we[0]),
    .addr  (out_addr[0]),
    .wdata (out_wdata),
    .rdata (out_rdata[0])
  );

  kfp_sram_64x256 u_sram_out1 (
    .clk   (clk_core),
    .en    (out_en[1]),
    .we    (out_we[1]),
    .addr  (out_addr[1]),
    .wdata (out_wdata),
    .rdata (out_rdata[1])
  );

  kfp_pred_outbuf u_outbuf (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .start          (mac_take),
    .start_track    (job_track),
    .space          (space),
    .result_valid   (result_valid),
    .result_position (result_position),
    .result         (result),
    .sram_en        (out_en),
    .sram_we        (out_we),
    .sram_addr      (out_addr),
    .sram_wdata     (out_wdata),
    .sram_rdata     (out_rdata),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .beat_last      (beat_last)
  );

  kfp_pred_output u_output (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .rst_port_n (rst_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_user   (out_user),
    .out_last   (out_last)
  );

endmodule
