// ---------------------------------------------------------------------------
// kfp_top_srs.sv : SRS input slice and packet framer
// ---------------------------------------------------------------------------

module kfp_top_srs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_in_n,
  input  logic        test_mode,

  input  logic        srs_tvalid,
  output logic        srs_tready,
  input  logic [63:0] srs_tdata,
  input  logic [7:0]  srs_tuser,
  input  logic        srs_tlast,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_track,
  output logic        out_last,

  output logic        drop_pulse,
  output logic [15:0] drop_count
);

  // -------------------------------------------------------------------------
  // Input slice
  // -------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_ready;
  logic [72:0] beat_bus;
  logic [63:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_last;

  kfp_top_slice #(
    .WIDTH (73),
    .CTRL  (9)
  ) u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_in_n (port_rst_in_n),
    .test_mode     (test_mode),
    .in_valid      (srs_tvalid),
    .in_ready      (srs_tready),
    .in_data       ({srs_tdata, srs_tuser, srs_tlast}),
    .out_valid     (beat_valid),
    .out_ready     (beat_ready),
    .out_data      (beat_bus)
  );

  assign beat_data = beat_bus[72:9];
  assign beat_user = beat_bus[8:1];
  assign beat_last = beat_bus[0];

  // -------------------------------------------------------------------------
  // Framer
  // -------------------------------------------------------------------------

  logic        fill_buf;
  logic [1:0]  fill_beat;
  logic        discard;
  logic [1:0]  committed;
  logic        send_buf;
  logic [1:0]  send_beat;
  logic [63:0] packet_data [2][4];
  logic [7:0]  packet_track [2];
  logic        take_beat;
  logic        send_done;
  logic        early_last;
  logic        missing_last;
  logic        commit;

  // While discarding, beats are taken whatever the buffers hold.
  assign beat_ready   = discard | ~committed[fill_buf];
  assign take_beat    = beat_valid & beat_ready;
  assign early_last   = take_beat & ~discard & beat_last & (fill_beat != 2'd3);
  assign missing_last = take_beat & ~discard & ~beat_last & (fill_beat == 2'd3);
  assign commit       = take_beat & ~discard & beat_last & (fill_beat == 2'd3);
  assign send_done    = out_valid & out_ready & (send_beat == 2'd3);

  // beat count and malformed packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buf   <= 1'b0;
      fill_beat  <= 2'd0;
      discard    <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= early_last | missing_last;

      if (take_beat && discard) begin
        if (beat_last) begin
          discard <= 1'b0;
        end
      end else if (early_last) begin
        fill_beat <= 2'd0;
      end else if (missing_last) begin
        fill_beat <= 2'd0;
        discard   <= 1'b1;
      end else if (commit) begin
        fill_beat <= 2'd0;
        fill_buf  <= ~fill_buf;
      end else if (take_beat) begin
        fill_beat <= fill_beat + 2'd1;
      end
    end
  end

  // buffer words
  always_ff @(posedge clk) begin
    if (take_beat && !discard) begin
      packet_data[fill_buf][fill_beat] <= beat_data;
      if (fill_beat == 2'd0) begin
        packet_track[fill_buf] <= beat_user;
      end
    end
  end

  // A buffer stays committed until its fourth beat has left, and the other
  // buffer fills meanwhile, so good packets pass at one beat a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (commit && fill_buf == b[0]) begin
          committed[b] <= 1'b1;
        end else if (send_done && send_buf == b[0]) begin
          committed[b] <= 1'b0;
        end
      end
    end
  end

  // sender
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_buf  <= 1'b0;
      send_beat <= 2'd0;
    end else if (out_valid && out_ready) begin
      send_beat <= send_beat + 2'd1;
      if (send_beat == 2'd3) begin
        send_buf <= ~send_buf;
      end
    end
  end

  assign out_valid = committed[send_buf];
  assign out_data  = packet_data[send_buf][send_beat];
  assign out_track = packet_track[send_buf];
  assign out_last  = (send_beat == 2'd3);

  // -------------------------------------------------------------------------
  // Drop counter
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_pulse && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
