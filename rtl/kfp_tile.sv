// ---------------------------------------------------------------------------
// kfp_tile.sv : update tile partition
// ---------------------------------------------------------------------------

module kfp_tile (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic         obs_last,
  input  logic [63:0]  obs_data,
  input  logic [5:0]   obs_track,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_state,
  output logic [5:0]   ret_track,
  output logic [11:0]  ret_coef,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  logic         rst_n_q;
  logic         reset_n;

  logic [63:0]  queued;
  logic         push;
  logic [5:0]   push_track;
  logic         pop;
  logic         requeue;
  logic         head_valid;
  logic         head_more;
  logic [5:0]   head_track;

  logic         load_active;
  logic [5:0]   load_track;
  logic [1:0]   slot_busy;
  logic [5:0]   slot_track_0;
  logic [5:0]   slot_track_1;

  logic         cmd_pending;
  logic [1:0]   cmd_kind;
  logic [5:0]   cmd_track;
  logic [3:0]   cmd_word;
  logic [1:0]   cmd_part;
  logic [31:0]  cmd_data;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;

  logic         packet_busy;
  logic [5:0]   packet_track;

  logic         intake_req;
  logic [7:0]   intake_addr;
  logic [127:0] intake_wdata;
  logic         intake_grant;

  logic         par_req;
  logic         par_we;
  logic [5:0]   par_addr;
  logic [27:0]  par_wdata;
  logic         par_grant;

  logic         wb_en_a;
  logic         wb_en_b;
  logic         wb_en_c;
  logic [7:0]   wb_addr;
  logic [127:0] wb_wdata;
  logic         load_en_a;
  logic         load_en_b;
  logic         load_en_c;
  logic [7:0]   load_addr;
  logic         load_par_en;
  logic [5:0]   load_par_addr;
  logic         cmd_en_a;
  logic         cmd_en_b;
  logic         cmd_en_c;
  logic         cmd_we;
  logic [7:0]   cmd_addr;
  logic [127:0] cmd_wdata_a;
  logic [127:0] cmd_wdata_bc;
  logic [127:0] rdata_a;
  logic [127:0] rdata_b;
  logic [127:0] rdata_c;
  logic [27:0]  rdata_par;

  logic         ret_busy;
  logic         ret_load_low;
  logic         ret_load_high;
  logic [127:0] ret_word;
  logic [5:0]   ret_load_track;
  logic [11:0]  ret_load_coef;

  logic         array_clk;
  logic         array_clock_enable;
  logic         wr_en;
  logic         wr_slot;
  logic [3:0]   wr_word;
  logic [127:0] wr_data;
  logic         par_en;
  logic         par_slot;
  logic [27:0]  par_data;
  logic         rd_slot;
  logic [3:0]   rd_word;
  logic [127:0] rd_data;
  logic         run_start;
  logic         run_slot;
  logic         run_busy;
  logic         run_done;

  // ---------------------------------------------------------------------------
  // Reset and test
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  assign reset_n  = test_mode ? rst_n : rst_n_q;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Free-clock units
  // ---------------------------------------------------------------------------

  kfp_tile_intake u_intake (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .obs_valid   (obs_valid),
    .obs_ready   (obs_ready),
    .obs_last    (obs_last),
    .obs_data    (obs_data),
    .obs_track   (obs_track),
    .queued      (queued),
    .load_active (load_active),
    .load_track  (load_track),
    .cmd_pending (cmd_pending),
    .cmd_kind    (cmd_kind),
    .cmd_track   (cmd_track),
    .packet_busy (packet_busy),
    .packet_track (packet_track),
    .write_req   (intake_req),
    .write_addr  (intake_addr),
    .write_data  (intake_wdata),
    .write_grant (intake_grant),
    .push        (push),
    .push_track  (push_track)
  );

  kfp_tile_queue u_queue (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .push       (push),
    .push_track (push_track),
    .pop        (pop),
    .requeue    (requeue),
    .head_valid (head_valid),
    .head_more  (head_more),
    .head_track (head_track),
    .queued     (queued)
  );

  kfp_tile_sched u_sched (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_more     (head_more),
    .head_track    (head_track),
    .queued        (queued),
    .pop           (pop),
    .requeue       (requeue),
    .cmd_pending   (cmd_pending),
    .cmd_kind      (cmd_kind),
    .cmd_track     (cmd_track),
    .cmd_word      (cmd_word),
    .cmd_part      (cmd_part),
    .cmd_data      (cmd_data),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .intake_busy   (packet_busy),
    .intake_track  (packet_track),
    .load_active   (load_active),
    .load_track    (load_track),
    .slot_busy     (slot_busy),
    .slot_track_0  (slot_track_0),
    .slot_track_1  (slot_track_1),
    .wr_en         (wr_en),
    .wr_slot       (wr_slot),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .par_en        (par_en),
    .par_slot      (par_slot),
    .par_data      (par_data),
    .rd_slot       (rd_slot),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .run_start     (run_start),
    .run_slot      (run_slot),
    .run_done      (run_done),
    .wb_en_a       (wb_en_a),
    .wb_en_b       (wb_en_b),
    .wb_en_c       (wb_en_c),
    .wb_addr       (wb_addr),
    .wb_wdata      (wb_wdata),
    .load_en_a     (load_en_a),
    .load_en_b     (load_en_b),
    .load_en_c     (load_en_c),
    .load_addr     (load_addr),
    .load_par_en   (load_par_en),
    .load_par_addr (load_par_addr),
    .rdata_a       (rdata_a),
    .rdata_b       (rdata_b),
    .rdata_c       (rdata_c),
    .rdata_par     (rdata_par),
    .cmd_en_a      (cmd_en_a),
    .cmd_en_b      (cmd_en_b),
    .cmd_en_c      (cmd_en_c),
    .cmd_we        (cmd_we),
    .cmd_addr      (cmd_addr),
    .cmd_wdata_a   (cmd_wdata_a),
    .cmd_wdata_bc  (cmd_wdata_bc),
    .ret_busy      (ret_busy),
    .ret_load_low  (ret_load_low),
    .ret_load_high (ret_load_high),
    .ret_word      (ret_word),
    .ret_track     (ret_load_track),
    .ret_coef      (ret_load_coef)
  );

  kfp_tile_sram u_srams (
    .clk           (clk_core),
    .wb_en_a       (wb_en_a),
    .wb_en_b       (wb_en_b),
    .wb_en_c       (wb_en_c),
    .wb_addr       (wb_addr),
    .wb_wdata      (wb_wdata),
    .load_en_a     (load_en_a),
    .load_en_b     (load_en_b),
    .load_en_c     (load_en_c),
    .load_addr     (load_addr),
    .load_par_en   (load_par_en),
    .load_par_addr (load_par_addr),
    .cmd_en_a      (cmd_en_a),
    .cmd_en_b      (cmd_en_b),
    .cmd_en_c      (cmd_en_c),
    .cmd_we        (cmd_we),
    .cmd_addr      (cmd_addr),
    .cmd_wdata_a   (cmd_wdata_a),
    .cmd_wdata_bc  (cmd_wdata_bc),
    .intake_req    (intake_req),
    .intake_addr   (intake_addr),
    .intake_wdata  (intake_wdata),
    .intake_grant  (intake_grant),
    .config_req    (par_req),
    .config_we     (par_we),
    .config_addr   (par_addr),
    .config_wdata  (par_wdata),
    .config_grant  (par_grant),
    .rdata_a       (rdata_a),
    .rdata_b       (rdata_b),
    .rdata_c       (rdata_c),
    .rdata_par     (rdata_par)
  );

  kfp_tile_return u_return (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .load_low   (ret_load_low),
    .load_high  (ret_load_high),
    .load_word  (ret_word),
    .load_track (ret_load_track),
    .load_coef  (ret_load_coef),
    .busy       (ret_busy),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_state  (ret_state),
    .ret_track  (ret_track),
    .ret_coef   (ret_coef)
  );

  kfp_tile_cfg u_cfg (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .par_req      (par_req),
    .par_we       (par_we),
    .par_addr     (par_addr),
    .par_wdata    (par_wdata),
    .par_grant    (par_grant),
    .par_rdata    (rdata_par),
    .cmd_pending  (cmd_pending),
    .cmd_kind     (cmd_kind),
    .cmd_track    (cmd_track),
    .cmd_word     (cmd_word),
    .cmd_part     (cmd_part),
    .cmd_data     (cmd_data),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .queued       (queued),
    .slot_busy    (slot_busy),
    .slot_track_0 (slot_track_0),
    .slot_track_1 (slot_track_1)
  );

  // ---------------------------------------------------------------------------
  // Gated array
  // ---------------------------------------------------------------------------

  // Reset opens the gate so the array sees edges while in reset. run_done is
  // included so that a done flag raised after run_busy falls is cleared.
  assign array_clock_enable = !reset_n || wr_en || par_en || run_start || run_busy || run_done;

  kfp_clock_gate u_cg (
    .clk     (clk_core),
    .en      (array_clock_enable),
    .scan_en (scan_en),
    .gclk    (array_clk)
  );

  kfp_array u_array (
    .clk       (array_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_slot   (wr_slot),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .par_en    (par_en),
    .par_slot  (par_slot),
    .par_data  (par_data),
    .rd_slot   (rd_slot),
    .rd_word   (rd_word),
    .rd_data   (rd_data),
    .run_start (run_start),
    .run_slot  (run_slot),
    .run_busy  (run_busy),
    .run_done  (run_done)
  );

endmodule
