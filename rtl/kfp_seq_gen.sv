// ---------------------------------------------------------------------------
// kfp_seq_gen.sv : rotator op stream of one track update
// ---------------------------------------------------------------------------

module kfp_seq_gen
  import kfp_pkg::*;
  import kfp_array_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      start,
  input  logic      step,
  output logic      op_valid,
  output rot_desc_t desc,
  output logic      done
);

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_SCALE,
    GEN_HAND,
    GEN_ROWS,
    GEN_GAIN,
    GEN_DONE
  } gen_state_t;

  localparam logic [4:0] LAST_WAVE = 5'd26;

  gen_state_t state;
  logic [4:0] wave;
  logic [2:0] item;
  logic [4:0] index;

  gen_state_t state_next;
  logic [4:0] wave_next;
  logic [2:0] item_next;
  logic [4:0] index_next;

  // ---------------------------------------------------------------------------
  // Pair decode
  // ---------------------------------------------------------------------------

  logic       measure;
  logic [2:0] first_item;
  logic [2:0] last_item;
  logic [2:0] column;
  logic       handover_valid;
  logic [2:0] handover;
  logic [3:0] entry_row;
  logic [2:0] wave_first_item;

  kfp_seq_pair u_pair (
    .wave           (wave),
    .item           (item),
    .measure        (measure),
    .first_item     (first_item),
    .last_item      (last_item),
    .column         (column),
    .handover_valid (handover_valid),
    .handover       (handover),
    .start_row      ()
  );

  // first rotated row of the wave's first pair
  kfp_seq_pair u_entry (
    .wave           (wave),
    .item           (first_item),
    .measure        (),
    .first_item     (),
    .last_item      (),
    .column         (),
    .handover_valid (),
    .handover       (),
    .start_row      (entry_row)
  );

  // first pair of the following wave
  kfp_seq_pair u_following (
    .wave           (wave + 5'd1),
    .item           (3'd0),
    .measure        (),
    .first_item     (wave_first_item),
    .last_item      (),
    .column         (),
    .handover_valid (),
    .handover       (),
    .start_row      ()
  );

  // ---------------------------------------------------------------------------
  // Gain ops follow the wave in which an observation reaches column 0
  // ---------------------------------------------------------------------------

  logic       has_gain;
  logic [2:0] gain_item;
  logic [4:0] gain_offset;

  assign has_gain    = ((wave >= 5'd15) && (wave <= 5'd18)) || ((wave >= 5'd23) && (wave <= LAST_WAVE));
  assign gain_offset = (wave >= 5'd23) ? (wave - 5'd19) : (wave - 5'd15);
  assign gain_item   = gain_offset[2:0];

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  logic [2:0] row;
  logic       is_handover;
  logic [1:0] register;
  logic [2:0] ctx;
  logic       fresh;
  rot_desc_t  rot;
  rot_desc_t  scale;
  rot_desc_t  gain;

  assign register    = item[1:0];
  assign ctx         = {wave[0], register};
  assign is_handover = (state == GEN_HAND);
  assign row         = is_handover ? handover : index[2:0];

  always_comb begin
    rot          = '0;
    rot.op       = OP_ROT;
    rot.src_s    = A_NONE;
    rot.ctx      = ctx;
    rot.wave     = wave;
    rot.handover = is_handover;
    rot.tag      = {2'b00, row, ctx};
    if (measure) begin
      fresh     = (row == column) || (column == item);
      rot.src_p = fresh ? A_ZERO : row_entry(register, row);
      rot.src_q = factor(row, column);
      rot.dst_p = row_entry(register, row);
      rot.dst_q = factor(row, column);
    end else begin
      fresh     = (column == item);
      rot.src_p = offdiag(row, column);
      rot.src_q = fresh ? A_ZERO : row_entry(register, row);
      rot.dst_p = offdiag(row, column);
      rot.dst_q = row_entry(register, row);
    end
  end

  always_comb begin
    scale       = '0;
    scale.op    = OP_SCALE;
    scale.src_p = scale_p(index);
    scale.src_q = scale_q(index);
    scale.src_s = A_NONE;
    scale.dst_p = scale_p(index);
    scale.dst_q = scale_q(index);
    scale.tag   = {3'b010, index};
  end

  // gain ops name their observation's register in the ctx field
  always_comb begin
    gain       = '0;
    gain.ctx   = {1'b0, gain_item[1:0]};
    gain.src_s = A_NONE;
    gain.dst_p = A_NONE;
    if (index == 5'd0) begin
      gain.op    = OP_GAIN1;
      gain.src_p = A_Y + {4'd0, gain_item};
      gain.src_q = A_X + {4'd0, gain_item};
      gain.dst_p = A_ERROR + {5'd0, gain_item[1:0]};
      gain.dst_q = A_NONE;
      gain.tag   = {6'b100000, gain_item[1:0]};
    end else begin
      gain.op    = OP_GAIN2;
      gain.src_p = row_entry(gain_item[1:0], index[2:0] - 3'd1);
      gain.src_q = A_X + {4'd0, index[2:0] - 3'd1};
      gain.src_s = A_ERROR + {5'd0, gain_item[1:0]};
      gain.dst_q = A_X + {4'd0, index[2:0] - 3'd1};
      gain.tag   = {5'b11000, index[2:0] - 3'd1};
    end
  end

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  logic [4:0] following;

  always_comb begin
    state_next  = state;
    wave_next   = wave;
    item_next   = item;
    index_next  = index;
    op_valid    = 1'b0;
    desc        = rot;
    following   = index + 5'd1;
    if (handover_valid && (following == {2'd0, handover})) begin
      following = index + 5'd2;
    end

    case (state)
      GEN_SCALE: begin
        op_valid   = 1'b1;
        desc       = scale;
        index_next = index + 5'd1;
        if (index == 5'd21) begin
          state_next = GEN_HAND;
          wave_next  = 5'd0;
          item_next  = 3'd0;
        end
      end

      GEN_HAND: begin
        op_valid = handover_valid;
        if (item != last_item) begin
          item_next = item + 3'd1;
        end else begin
          state_next = GEN_ROWS;
          item_next  = first_item;
          index_next = {1'b0, entry_row};
        end
      end

      GEN_ROWS: begin
        op_valid = (index < 5'd8);
        if (following < 5'd8) begin
          index_next = following;
        end else if (item != last_item) begin
          item_next  = item + 3'd1;
          index_next = {2'd0, column} + 5'd1;
        end else if (has_gain) begin
          state_next = GEN_GAIN;
          index_next = 5'd0;
        end else begin
          state_next = GEN_HAND;
          wave_next  = wave + 5'd1;
          item_next  = wave_first_item;
        end
      end

      GEN_GAIN: begin
        op_valid   = 1'b1;
        desc       = gain;
        index_next = index + 5'd1;
        if (index == 5'd8) begin
          if (wave == LAST_WAVE) begin
            state_next = GEN_DONE;
          end else begin
            state_next = GEN_HAND;
            wave_next  = wave + 5'd1;
            item_next  = wave_first_item;
          end
        end
      end

      default: begin
      end
    endcase

    if (!step) begin
      op_valid = 1'b0;
    end
  end

  assign done = (state == GEN_DONE) || (state == GEN_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= GEN_IDLE;
      wave  <= 5'd0;
      item  <= 3'd0;
      index <= 5'd0;
    end else if (start) begin
      state <= GEN_SCALE;
      wave  <= 5'd0;
      item  <= 3'd0;
      index <= 5'd0;
    end else if (step) begin
      state <= state_next;
      wave  <= wave_next;
      item  <= item_next;
      index <= index_next;
    end
  end

endmodule
