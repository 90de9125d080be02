// ---------------------------------------------------------------------------
// kfp_tile_intake.sv : observation packet intake
// ---------------------------------------------------------------------------

module kfp_tile_intake (
  input  logic         clk,
  input  logic         rst_n,

  // observation port
  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic         obs_last,
  input  logic [63:0]  obs_data,
  input  logic [5:0]   obs_track,

  // hold conditions
  input  logic [63:0]  queued,
  input  logic         load_active,
  input  logic [5:0]   load_track,
  input  logic         cmd_pending,
  input  logic [1:0]   cmd_kind,
  input  logic [5:0]   cmd_track,

  // packet held for a record write's check
  output logic         packet_busy,
  output logic [5:0]   packet_track,

  // SRAM C write
  output logic         write_req,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_grant,

  // queue push
  output logic         push,
  output logic [5:0]   push_track
);

  typedef enum logic [2:0] {
    COLLECT,
    HELD,
    WORD10,
    WORD11,
    QUEUE
  } state_t;

  state_t       state;
  logic         beat_valid;
  logic         beat_last;
  logic [63:0]  beat_data;
  logic [5:0]   beat_track;
  logic [1:0]   beat_count;
  logic [3:0][63:0] packet;
  logic         behind_write;

  logic [2:0]   beats_expected;
  logic         hold;
  logic         write_waiting;

  // Port registers
  always_ff @(posedge clk) begin
    beat_data  <= obs_data;
    beat_track <= obs_track;
    beat_last  <= obs_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= obs_valid && obs_ready;
    end
  end

  // Ready is granted one cycle ahead, so it counts the beat that may arrive
  // this cycle as well as the one in the port register.
  assign beats_expected = {1'b0, beat_count} + {2'b0, beat_valid} + {2'b0, obs_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_ready <= 1'b0;
    end else begin
      obs_ready <= (state == COLLECT) && (beats_expected < 3'd4);
    end
  end

  // Hold a packet whose track is queued, being loaded, about to be
  // initialised, or about to be written by a record write that was raised
  // before the packet was complete. A packet complete before the write makes
  // the write wait instead, so the update comes first.
  localparam logic [1:0] KIND_INIT  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  assign write_waiting = cmd_pending && (cmd_kind == KIND_WRITE) && (cmd_track == packet_track);

  assign hold = queued[packet_track]
             || (load_active && load_track == packet_track)
             || (cmd_pending && cmd_kind == KIND_INIT && cmd_track == packet_track)
             || (write_waiting && behind_write);

  always_ff @(posedge clk) begin
    if (!rst_n || !cmd_pending) begin
      behind_write <= 1'b0;
    end else if (state == COLLECT && beat_valid && (beat_last || beat_count == 2'd3)) begin
      behind_write <= (cmd_kind == KIND_WRITE)
                   && (cmd_track == ((beat_count == 2'd0) ? beat_track : packet_track));
    end
  end

  assign packet_busy = (state != COLLECT) && !behind_write;

  // Packet assembly and SRAM write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= COLLECT;
      beat_count <= '0;
    end else begin
      case (state)
        COLLECT: begin
          if (beat_valid) begin
            beat_count <= beat_count + 2'd1;
            if (beat_last || beat_count == 2'd3) begin
              beat_count <= '0;
              state      <= HELD;
            end
          end
        end
        HELD: begin
          if (!hold) begin
            state <= WORD10;
          end
        end
        WORD10: begin
          if (write_grant) begin
            state <= WORD11;
          end
        end
        WORD11: begin
          if (write_grant) begin
            state <= QUEUE;
          end
        end
        QUEUE: begin
          state <= COLLECT;
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == COLLECT && beat_valid) begin
      packet[beat_count] <= beat_data;
      if (beat_count == 2'd0) begin
        packet_track <= beat_track;
      end
    end
  end

  assign write_req  = (state == WORD10) || (state == WORD11);
  assign write_addr = {packet_track, 1'b1, state == WORD11};
  assign write_data = (state == WORD11) ? packet[3:2] : packet[1:0];

  assign push       = (state == QUEUE);
  assign push_track = packet_track;

endmodule
