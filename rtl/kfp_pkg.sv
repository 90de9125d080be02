// ---------------------------------------------------------------------------
// kfp_pkg.sv : shared constants of the predictor
// ---------------------------------------------------------------------------

package kfp_pkg;

  // -------------------------------------------------------------------------
  // Sizes and arithmetic
  // -------------------------------------------------------------------------

  // FOLD is the only user setting, 1 to 3 cycles per rotated element
  parameter int FOLD        = 3;
  parameter int TRACKS      = 256;
  parameter int TILE_TRACKS = 64;
  parameter int BEAMS       = 8;
  parameter int ANTENNAS    = 64;

  // the two latencies follow the processors' pipelines and are not settings
  parameter int BP_LATENCY  = 15;
  parameter int RP_LATENCY  = 5 + FOLD;
  parameter int INV_W       = 20;
  parameter int TAGW        = 8;

  // rotator operations
  localparam logic [1:0] OP_ROT   = 2'd0;
  localparam logic [1:0] OP_SCALE = 2'd1;
  localparam logic [1:0] OP_GAIN1 = 2'd2;
  localparam logic [1:0] OP_GAIN2 = 2'd3;

endpackage
