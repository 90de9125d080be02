// ---------------------------------------------------------------------------
// kfp_top_dist.sv : observation distribution along the tile row
// ---------------------------------------------------------------------------

module kfp_top_dist (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [63:0]       in_data,
  input  logic [7:0]        in_track,
  input  logic              in_last,

  output logic [3:0]        obs_valid,
  input  logic [3:0]        obs_ready,
  output logic [3:0][63:0]  obs_data,
  output logic [3:0][5:0]   obs_track,
  output logic [3:0]        obs_last
);

  // links between slices, west to east
  logic [4:0]        link_valid;
  logic [4:0]        link_ready;
  logic [4:0][63:0]  link_data;
  logic [4:0][7:0]   link_track;
  logic [4:0]        link_last;

  assign link_valid[0] = in_valid;
  assign in_ready      = link_ready[0];
  assign link_data[0]  = in_data;
  assign link_track[0] = in_track;
  assign link_last[0]  = in_last;
  assign link_ready[4] = 1'b0;

  kfp_top_dist_slice #(.TILE(0)) u_slice0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (link_valid[0]),
    .in_ready   (link_ready[0]),
    .in_data    (link_data[0]),
    .in_track   (link_track[0]),
    .in_last    (link_last[0]),
    .pass_valid (link_valid[1]),
    .pass_ready (link_ready[1]),
    .pass_data  (link_data[1]),
    .pass_track (link_track[1]),
    .pass_last  (link_last[1]),
    .obs_valid  (obs_valid[0]),
    .obs_ready  (obs_ready[0]),
    .obs_data   (obs_data[0]),
    .obs_track  (obs_track[0]),
    .obs_last   (obs_last[0])
  );

  kfp_top_dist_slice #(.TILE(1)) u_slice1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (link_valid[1]),
    .in_ready   (link_ready[1]),
    .in_data    (link_data[1]),
    .in_track   (link_track[1]),
    .in_last    (link_last[1]),
    .pass_valid (link_valid[2]),
    .pass_ready (link_ready[2]),
    .pass_data  (link_data[2]),
    .pass_track (link_track[2]),
    .pass_last  (link_last[2]),
    .obs_valid  (obs_valid[1]),
    .obs_ready  (obs_ready[1]),
    .obs_data   (obs_data[1]),
    .obs_track  (obs_track[1]),
    .obs_last   (obs_last[1])
  );

  kfp_top_dist_slice #(.TILE(2)) u_slice2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (link_valid[2]),
    .in_ready   (link_ready[2]),
    .in_data    (link_data[2]),
    .in_track   (link_track[2]),
    .in_last    (link_last[2]),
    .pass_valid (link_valid[3]),
    .pass_ready (link_ready[3]),
    .pass_data  (link_data[3]),
    .pass_track (link_track[3]),
    .pass_last  (link_last[3]),
    .obs_valid  (obs_valid[2]),
    .obs_ready  (obs_ready[2]),
    .obs_data   (obs_data[2]),
    .obs_track  (obs_track[2]),
    .obs_last   (obs_last[2])
  );

  kfp_top_dist_slice #(.TILE(3)) u_slice3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (link_valid[3]),
    .in_ready   (link_ready[3]),
    .in_data    (link_data[3]),
    .in_track   (link_track[3]),
    .in_last    (link_last[3]),
    .pass_valid (link_valid[4]),
    .pass_ready (link_ready[4]),
    .pass_data  (link_data[4]),
    .pass_track (link_track[4]),
    .pass_last  (link_last[4]),
    .obs_valid  (obs_valid[3]),
    .obs_ready  (obs_ready[3]),
    .obs_data   (obs_data[3]),
    .obs_track  (obs_track[3]),
    .obs_last   (obs_last[3])
  );

endmodule
