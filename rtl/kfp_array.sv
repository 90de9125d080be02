// ---------------------------------------------------------------------------
// kfp_array.sv : gated update array of the tile
// ---------------------------------------------------------------------------

module kfp_array
  import kfp_pkg::*;
  import kfp_array_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_slot,
  input  logic [3:0]   wr_word,
  input  logic [127:0] wr_data,
  input  logic         par_en,
  input  logic         par_slot,
  input  logic [27:0]  par_data,
  input  logic         rd_slot,
  input  logic [3:0]   rd_word,
  output logic [127:0] rd_data,
  input  logic         run_start,
  input  logic         run_slot,
  output logic         run_busy,
  output logic         run_done
);

  logic             slot;

  logic             bp_issue;
  addr_t            bp_src_a;
  addr_t            bp_src_b;
  logic [7:0]       bp_tag;
  logic             rot_issue;
  logic [1:0]       rot_op;
  addr_t            rot_src_p;
  addr_t            rot_src_q;
  logic [2:0]       rot_ctx;
  logic [7:0]       rot_tag;

  logic             bp_in_valid;
  logic [15:0]      bp_in_a;
  logic [31:0]      bp_in_b;
  logic [7:0]       bp_in_tag;
  logic             bp_out_valid;
  logic [15:0]      bp_out_c;
  logic [31:0]      bp_out_s;
  logic [15:0]      bp_out_r;
  logic [INV_W-1:0] bp_out_inv;
  logic [7:0]       bp_out_tag;

  logic             rot_in_valid;
  logic [1:0]       rot_in_op;
  logic [31:0]      rot_in_p;
  logic [31:0]      rot_in_q;
  logic [15:0]      rot_in_c;
  logic [31:0]      rot_in_s;
  logic [INV_W-1:0] rot_in_inv;
  logic [7:0]       rot_in_tag;
  logic             rot_out_valid;
  logic [31:0]      rot_out_p;
  logic [31:0]      rot_out_q;
  logic [7:0]       rot_out_tag;

  kfp_sequencer u_sequencer (
    .clk       (clk),
    .rst_n     (rst_n),
    .run_start (run_start),
    .run_slot  (run_slot),
    .run_busy  (run_busy),
    .run_done  (run_done),
    .slot      (slot),
    .bp_issue  (bp_issue),
    .bp_src_a  (bp_src_a),
    .bp_src_b  (bp_src_b),
    .bp_tag    (bp_tag),
    .rot_issue (rot_issue),
    .rot_op    (rot_op),
    .rot_src_p (rot_src_p),
    .rot_src_q (rot_src_q),
    .rot_ctx   (rot_ctx),
    .rot_tag   (rot_tag)
  );

  kfp_workfactor u_workfactor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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
    .slot          (slot),
    .bp_issue      (bp_issue),
    .bp_src_a      (bp_src_a),
    .bp_src_b      (bp_src_b),
    .bp_tag        (bp_tag),
    .bp_in_valid   (bp_in_valid),
    .bp_in_a       (bp_in_a),
    .bp_in_b       (bp_in_b),
    .bp_in_tag     (bp_in_tag),
    .rot_issue     (rot_issue),
    .rot_op        (rot_op),
    .rot_src_p     (rot_src_p),
    .rot_src_q     (rot_src_q),
    .rot_ctx       (rot_ctx),
    .rot_tag       (rot_tag),
    .rot_in_valid  (rot_in_valid),
    .rot_in_op     (rot_in_op),
    .rot_in_p      (rot_in_p),
    .rot_in_q      (rot_in_q),
    .rot_in_c      (rot_in_c),
    .rot_in_s      (rot_in_s),
    .rot_in_inv    (rot_in_inv),
    .rot_in_tag    (rot_in_tag),
    .bp_out_valid  (bp_out_valid),
    .bp_out_c      (bp_out_c),
    .bp_out_s      (bp_out_s),
    .bp_out_r      (bp_out_r),
    .bp_out_inv    (bp_out_inv),
    .bp_out_tag    (bp_out_tag),
    .rot_out_valid (rot_out_valid),
    .rot_out_p     (rot_out_p),
    .rot_out_q     (rot_out_q),
    .rot_out_tag   (rot_out_tag)
  );

  kfp_boundary u_boundary (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (bp_in_valid),
    .in_a      (bp_in_a),
    .in_b      (bp_in_b),
    .in_tag    (bp_in_tag),
    .out_valid (bp_out_valid),
    .out_c     (bp_out_c),
    .out_s     (bp_out_s),
    .out_r     (bp_out_r),
    .out_inv   (bp_out_inv),
    .out_tag   (bp_out_tag)
  );

  kfp_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rot_in_valid),
    .in_op     (rot_in_op),
    .in_p      (rot_in_p),
    .in_q      (rot_in_q),
    .in_c      (rot_in_c),
    .in_s      (rot_in_s),
    .in_inv    (rot_in_inv),
    .in_tag    (rot_in_tag),
    .out_valid (rot_out_valid),
    .out_p     (rot_out_p),
    .out_q     (rot_out_q),
    .out_tag   (rot_out_tag)
  );

endmodule
