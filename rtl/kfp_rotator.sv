// ---------------------------------------------------------------------------
// kfp_rotator.sv : complex rotation processor
// ---------------------------------------------------------------------------

module kfp_rotator
  import kfp_pkg::INV_W, kfp_pkg::OP_ROT, kfp_pkg::OP_SCALE, kfp_pkg::OP_GAIN1;
#(
  parameter int FOLD = kfp_pkg::FOLD
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [1:0]       in_op,
  input  logic [31:0]      in_p,
  input  logic [31:0]      in_q,
  input  logic [15:0]      in_c,
  input  logic [31:0]      in_s,
  input  logic [INV_W-1:0] in_inv,
  input  logic [7:0]       in_tag,
  output logic             out_valid,
  output logic [31:0]      out_p,
  output logic [31:0]      out_q,
  output logic [7:0]       out_tag
);

  // Outputs 0 to 3 are the real and imaginary parts of p' and q'. Each is a
  // sum of three products. FOLD 1 forms all twelve at once, FOLD 2 forms p'
  // then q', and FOLD 3 forms one product of every output a cycle.
  localparam int MULTIPLIERS   = 12 / FOLD;
  localparam int ACCUMULATOR_W = 36;

  localparam logic [15:0] PASS_FACTOR = 16'd16384;

  function automatic int slot_output(input int phase, input int index);
    if (FOLD == 1) begin
      return index / 3;
    end else if (FOLD == 2) begin
      return 2 * phase + index / 3;
    end
    return index;
  endfunction

  function automatic int slot_term(input int phase, input int index);
    if (FOLD == 3) begin
      return phase;
    end
    return index % 3;
  endfunction

  // -------------------------------------------------------------------------
  // Operation register and phase
  // -------------------------------------------------------------------------

  logic [1:0]       hold_op;
  logic [31:0]      hold_p;
  logic [31:0]      hold_q;
  logic [15:0]      hold_c;
  logic [31:0]      hold_s;
  logic [INV_W-1:0] hold_inv;
  logic [7:0]       hold_tag;
  logic             active;
  logic [1:0]       phase;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_op <= in_op;
      hold_p <= in_p;
      hold_q <= in_q;
      hold_c <= in_c;
      hold_s <= in_s;
      hold_inv <= in_inv;
      hold_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
    end else if (in_valid) begin
      active <= 1'b1;
      phase <= '0;
    end else if (active && (phase == 2'(FOLD - 1))) begin
      active <= 1'b0;
      phase <= '0;
    end else if (active) begin
      phase <= phase + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Operand selection
  // -------------------------------------------------------------------------

  logic [15:0] element [4];
  logic [15:0] inverse_high;
  logic [15:0] operand_a_next [MULTIPLIERS];
  logic [15:0] operand_b_next [MULTIPLIERS];
  logic        negate_next    [MULTIPLIERS];

  always_comb begin
    element[0] = hold_p[15:0];
    element[1] = hold_p[31:16];
    element[2] = hold_q[15:0];
    element[3] = hold_q[31:16];
    inverse_high = {1'b0, hold_inv[15:1]};
  end

  // term 0 takes the output's own element, term 1 the same part of the
  // other vector, term 2 the other part of the other vector
  always_comb begin
    for (int index = 0; index < MULTIPLIERS; index++) begin
      int output_index;
      int term;
      logic upper;
      output_index = slot_output(int'(phase), index);
      term = slot_term(int'(phase), index);
      upper = (output_index >= 2);
      operand_a_next[index] = '0;
      negate_next[index] = 1'b0;

      case (term)
        0: operand_b_next[index] = element[output_index];
        1: operand_b_next[index] = element[output_index ^ 2];
        default: operand_b_next[index] = element[output_index ^ 3];
      endcase

      case (hold_op)
        OP_ROT: begin
          case (term)
            0: operand_a_next[index] = hold_c;
            1: operand_a_next[index] = hold_s[15:0];
            default: operand_a_next[index] = hold_s[31:16];
          endcase
          if (term == 1) begin
            negate_next[index] = upper;
          end else if (term == 2) begin
            negate_next[index] = output_index[0];
          end
        end
        OP_SCALE: begin
          if (term == 0) begin
            operand_a_next[index] = {4'd0, hold_c[11:0]};
          end
        end
        OP_GAIN1: begin
          if (term == 0) begin
            operand_a_next[index] = upper ? PASS_FACTOR : inverse_high;
          end else if ((term == 1) && !upper) begin
            operand_a_next[index] = inverse_high;
            negate_next[index] = 1'b1;
          end
        end
        default: begin
          // GAIN2
          if (term == 0) begin
            operand_a_next[index] = PASS_FACTOR;
          end else if (upper) begin
            operand_a_next[index] = (term == 1) ? hold_s[15:0] : hold_s[31:16];
            negate_next[index] = (term == 2) && (output_index == 2);
          end
        end
      endcase
    end
  end

  // rounding constant and GAIN1 low-bit term, one per output
  logic [4:0]         shift_p_next;
  logic [4:0]         shift_q_next;
  logic signed [18:0] base_next [4];

  always_comb begin
    case (hold_op)
      OP_ROT: begin
        shift_p_next = 5'd15;
        shift_q_next = 5'd15;
      end
      OP_SCALE: begin
        shift_p_next = 5'd11;
        shift_q_next = 5'd11;
      end
      OP_GAIN1: begin
        shift_p_next = 5'd17 - {1'b0, hold_inv[19:16]};
        shift_q_next = 5'd14;
      end
      default: begin
        shift_p_next = 5'd14;
        shift_q_next = 5'd14;
      end
    endcase

    for (int output_index = 0; output_index < 4; output_index++) begin
      logic [4:0] shift;
      logic signed [18:0] round_bit;
      logic signed [18:0] difference;
      shift = (output_index < 2) ? shift_p_next : shift_q_next;
      round_bit = 19'sd1 <<< (shift - 5'd1);
      difference = 19'(signed'(element[output_index])) - 19'(signed'(element[output_index ^ 2]));
      if ((hold_op == OP_GAIN1) && (output_index < 2) && hold_inv[0]) begin
        base_next[output_index] = round_bit + difference;
      end else begin
        base_next[output_index] = round_bit;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Multiplier pipeline, stages 1 to 3
  // -------------------------------------------------------------------------

  logic [15:0]        operand_a      [MULTIPLIERS];
  logic [15:0]        operand_b      [MULTIPLIERS];
  logic               operand_negate [MULTIPLIERS];
  logic [31:0]        product        [MULTIPLIERS];

  logic               valid_line   [1:3];
  logic               last_line    [1:3];
  logic [1:0]         phase_line   [1:3];
  logic [1:0]         op_line      [1:3];
  logic [7:0]         tag_line     [1:3];
  logic [4:0]         shift_p_line [1:3];
  logic [4:0]         shift_q_line [1:3];
  logic signed [18:0] base_line    [1:3][4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < MULTIPLIERS; index++) begin
      operand_a[index] <= operand_a_next[index];
      operand_b[index] <= operand_b_next[index];
      operand_negate[index] <= negate_next[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        valid_line[stage] <= 1'b0;
        last_line[stage] <= 1'b0;
        phase_line[stage] <= '0;
        op_line[stage] <= '0;
        tag_line[stage] <= '0;
      end
    end else begin
      valid_line[1] <= active;
      last_line[1] <= active && (phase == 2'(FOLD - 1));
      phase_line[1] <= phase;
      op_line[1] <= hold_op;
      tag_line[1] <= hold_tag;
      for (int stage = 2; stage <= 3; stage++) begin
        valid_line[stage] <= valid_line[stage-1];
        last_line[stage] <= last_line[stage-1];
        phase_line[stage] <= phase_line[stage-1];
        op_line[stage] <= op_line[stage-1];
        tag_line[stage] <= tag_line[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_p_line[1] <= shift_p_next;
    shift_q_line[1] <= shift_q_next;
    base_line[1] <= base_next;
    for (int stage = 2; stage <= 3; stage++) begin
      shift_p_line[stage] <= shift_p_line[stage-1];
      shift_q_line[stage] <= shift_q_line[stage-1];
      base_line[stage] <= base_line[stage-1];
    end
  end

  for (genvar index = 0; index < MULTIPLIERS; index++) begin : g_mult
    kfp_mul16 u_mult (
      .clk          (clk),
      .multiplicand (operand_a[index]),
      .multiplier   (operand_b[index]),
      .negate       (operand_negate[index]),
      .product      (product[index])
    );
  end

  // -------------------------------------------------------------------------
  // Accumulation, stage 4
  // -------------------------------------------------------------------------

  logic signed [ACCUMULATOR_W-1:0] accumulator       [4];
  logic signed [ACCUMULATOR_W-1:0] accumulator_next  [4];
  logic                            accumulator_write [4];
  logic                            last_sum;
  logic [7:0]                      tag_sum;
  logic [4:0]                      shift_p_sum;
  logic [4:0]                      shift_q_sum;

  // GAIN1 splits the inverse as 2 * high + low, so its products count twice
  always_comb begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      logic start;
      logic doubled;
      start = (FOLD != 3) || (phase_line[3] == 2'd0);
      doubled = (op_line[3] == OP_GAIN1) && (output_index < 2);
      accumulator_write[output_index] = 1'b0;
      if (start) begin
        accumulator_next[output_index] = ACCUMULATOR_W'(base_line[3][output_index]);
      end else begin
        accumulator_next[output_index] = accumulator[output_index];
      end
      for (int index = 0; index < MULTIPLIERS; index++) begin
        if (slot_output(int'(phase_line[3]), index) == output_index) begin
          accumulator_write[output_index] = valid_line[3];
          if (doubled) begin
            accumulator_next[output_index] = accumulator_next[output_index]
                                             + (ACCUMULATOR_W'(signed'(product[index])) <<< 1);
          end else begin
            accumulator_next[output_index] = accumulator_next[output_index]
                                             + ACCUMULATOR_W'(signed'(product[index]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      if (accumulator_write[output_index]) begin
        accumulator[output_index] <= accumulator_next[output_index];
      end
    end
    shift_p_sum <= shift_p_line[3];
    shift_q_sum <= shift_q_line[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sum <= 1'b0;
      tag_sum <= '0;
    end else begin
      last_sum <= last_line[3];
      tag_sum <= tag_line[3];
    end
  end

  // -------------------------------------------------------------------------
  // Shift and saturate, stage 5
  // -------------------------------------------------------------------------

  function automatic logic [15:0] saturate_result(
    input logic signed [ACCUMULATOR_W-1:0] value,
    input logic [4:0]                      shift
  );
    logic signed [ACCUMULATOR_W-1:0] shifted;
    shifted = value >>> shift;
    if (shifted > ACCUMULATOR_W'(32767)) begin
      return 16'h7FFF;
    end else if (shifted < -ACCUMULATOR_W'(32768)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (last_sum) begin
      out_p <= {saturate_result(accumulator[1], shift_p_sum),
                saturate_result(accumulator[0], shift_p_sum)};
      out_q <= {saturate_result(accumulator[3], shift_q_sum),
                saturate_result(accumulator[2], shift_q_sum)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= last_sum;
      if (last_sum) begin
        out_tag <= tag_sum;
      end
    end
  end

endmodule
