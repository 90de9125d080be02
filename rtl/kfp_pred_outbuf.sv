// ---------------------------------------------------------------------------
// kfp_pred_outbuf.sv : ping-pong output buffer of eight tracks
// ---------------------------------------------------------------------------

module kfp_pred_outbuf (
  input  logic              clk,
  input  logic              rst_n,

  // track start and lane results
  input  logic              start,
  input  logic [7:0]        start_track,
  output logic              space,
  input  logic              result_valid,
  input  logic [1:0]        result_position,
  input  logic [1:0][31:0]  result,

  // SRAMs, slot bit 0 picks the macro
  output logic [1:0]        sram_en,
  output logic [1:0]        sram_we,
  output logic [1:0][5:0]   sram_addr,
  output logic [255:0]      sram_wdata,
  input  logic [1:0][255:0] sram_rdata,

  // beats to the output register
  output logic              beat_valid,
  input  logic              beat_ready,
  output logic [127:0]      beat_data,
  output logic [8:0]        beat_user,
  output logic              beat_last
);

  // -------------------------------------------------------------------------
  // Slots
  // -------------------------------------------------------------------------
  // A track owns slot (start count mod 8) until its last word has been read,
  // so the lanes never wait inside a track.
  logic [3:0]      started;
  logic [3:0]      finished;
  logic [7:0][7:0] slot_track;

  always_comb begin
    space = (started - finished) != 4'd8;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_track[started[2:0]] <= start_track;
    end
  end

  // -------------------------------------------------------------------------
  // Word assembly
  // -------------------------------------------------------------------------
  // Word w of a slot holds beats 2w and 2w + 1, that is antennas 8w to 8w + 7
  // of one horizon, lane 0 at the even and lane 1 at the odd coefficients.
  logic [3:0][1:0][31:0] collect;
  logic         write_pending;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      collect[result_position] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pointer <= 8'd0;
    end else begin
      write_pending <= result_valid && (result_position == 2'd3);
      if (write_pending) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read scheduling
  // -------------------------------------------------------------------------
  // A read waits while a write holds the same macro, and issues only when
  // the word register will be free as its data arrives.
  logic       available;
  logic       collision;
  logic       word_free;
  logic       read_issue;
  logic       read_pending;
  logic       read_bank;
  logic [8:0] read_user;
  logic       read_last_word;

  logic [255:0] word;
  logic         word_valid;
  logic         word_half;
  logic [8:0]   word_user;
  logic         word_last;

  always_comb begin
    available = write_pointer != read_pointer;
    collision = write_pending && (write_pointer[4] == read_pointer[4]);
    word_free = !word_valid || (word_half && beat_ready);
    read_issue = available && !collision && !read_pending && word_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      read_pending <= 1'b0;
      started <= 4'd0;
      finished <= 4'd0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (start) begin
        started <= started + 4'd1;
      end
      if (read_issue && (read_pointer[3:0] == 4'd15)) begin
        finished <= finished + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= read_pointer[4];
      read_user <= {read_pointer[3], slot_track[read_pointer[6:4]]};
      read_last_word <= read_pointer[3:0] == 4'd15;
    end
  end

  // -------------------------------------------------------------------------
  // SRAM ports
  // -------------------------------------------------------------------------
  always_comb begin
    sram_wdata = collect;
    for (int bank = 0; bank < 2; bank++) begin
      if (write_pending && write_pointer[4] == 1'(bank)) begin
        sram_en[bank] = 1'b1;
        sram_we[bank] = 1'b1;
        sram_addr[bank] = {write_pointer[6:5], write_pointer[3:0]};
      end else begin
        sram_en[bank] = read_issue && (read_pointer[4] == 1'(bank));
        sram_we[bank] = 1'b0;
        sram_addr[bank] = {read_pointer[6:5], read_pointer[3:0]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Word register and beats
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_half <= 1'b0;
    end else if (read_pending) begin
      word_valid <= 1'b1;
      word_half <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      word_valid <= !word_half;
      word_half <= !word_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      word <= sram_rdata[read_bank];
      word_user <= read_user;
      word_last <= read_last_word;
    end
  end

  always_comb begin
    beat_valid = word_valid;
    beat_data = word_half ? word[255:128] : word[127:0];
    beat_user = word_user;
    beat_last = word_last && word_half;
  end

endmodule
