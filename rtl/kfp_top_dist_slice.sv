// ---------------------------------------------------------------------------
// kfp_top_dist_slice.sv : distribution slice beside one tile
// ---------------------------------------------------------------------------

module kfp_top_dist_slice #(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_track,
  input  logic        in_last,

  output logic        pass_valid,
  input  logic        pass_ready,
  output logic [63:0] pass_data,
  output logic [7:0]  pass_track,
  output logic        pass_last,

  output logic        obs_valid,
  input  logic        obs_ready,
  output logic [63:0] obs_data,
  output logic [5:0]  obs_track,
  output logic        obs_last
);

  // The last slice of the row passes nothing on.
  localparam bit HAS_PASS = (TILE != 3);

  logic        main_tile;
  logic        main_pass;
  logic [63:0] main_data;
  logic [7:0]  main_track;
  logic        main_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_track;
  logic        skid_last;
  logic        take_in;
  logic        main_free;
  logic        skid_valid_next;
  logic        load_skid;
  logic        load_in;

  assign take_in   = in_valid & in_ready;
  assign main_free = (~main_tile | obs_ready) & (~main_pass | pass_ready);
  assign load_skid = main_free & skid_valid;
  assign load_in   = main_free & ~skid_valid & take_in;

  always_comb begin
    skid_valid_next = skid_valid;
    if (load_skid) begin
      skid_valid_next = 1'b0;
    end else if (take_in && !main_free) begin
      skid_valid_next = 1'b1;
    end
  end

  // steering and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_tile  <= 1'b0;
      main_pass  <= 1'b0;
      main_track <= 8'd0;
      main_last  <= 1'b0;
      skid_valid <= 1'b0;
      skid_track <= 8'd0;
      skid_last  <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (load_skid) begin
        main_tile  <= (skid_track[1:0] == TILE[1:0]);
        main_pass  <= HAS_PASS && (skid_track[1:0] != TILE[1:0]);
        main_track <= skid_track;
        main_last  <= skid_last;
      end else if (load_in) begin
        main_tile  <= (in_track[1:0] == TILE[1:0]);
        main_pass  <= HAS_PASS && (in_track[1:0] != TILE[1:0]);
        main_track <= in_track;
        main_last  <= in_last;
      end else if (main_free) begin
        main_tile  <= 1'b0;
        main_pass  <= 1'b0;
      end
      if (take_in && !main_free) begin
        skid_track <= in_track;
        skid_last  <= in_last;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load_skid) begin
      main_data <= skid_data;
    end else if (load_in) begin
      main_data <= in_data;
    end
    if (take_in && !main_free) begin
      skid_data <= in_data;
    end
  end

  assign pass_valid = main_pass;
  assign pass_data  = main_data;
  assign pass_track = main_track;
  assign pass_last  = main_last;

  assign obs_valid  = main_tile;
  assign obs_data   = main_data;
  assign obs_track  = main_track[7:2];
  assign obs_last   = main_last;

endmodule
