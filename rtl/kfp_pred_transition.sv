// ---------------------------------------------------------------------------
// kfp_pred_transition.sv : transition powers and scaled states
// ---------------------------------------------------------------------------

module kfp_pred_transition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   symbols,

  input  logic         sel_valid,
  output logic         sel_take,
  input  logic [255:0] sel_state,
  input  logic [7:0]   sel_track,
  input  logic [11:0]  sel_coef,

  output logic         beam_read,
  output logic [7:0]   beam_track,

  input  logic         mac_horizon_one,
  input  logic         mac_take,
  output logic         job_valid,
  output logic [7:0]   job_track,
  output logic [7:0][31:0] scaled_one,
  output logic [7:0][31:0] scaled_two
);

  // -------------------------------------------------------------------------
  // Square-and-multiply steps for N (0 acts as 1)
  // -------------------------------------------------------------------------
  // Bit i of step_kind is set where step i multiplies by a and clear where it squares
  logic [2:0] step_count;
  logic [3:0] step_kind;

  always_comb begin
    case (symbols)
      3'd2    : {step_count, step_kind} = {3'd1, 4'b0000};
      3'd3    : {step_count, step_kind} = {3'd2, 4'b0010};
      3'd4    : {step_count, step_kind} = {3'd2, 4'b0000};
      3'd5    : {step_count, step_kind} = {3'd3, 4'b0100};
      3'd6    : {step_count, step_kind} = {3'd3, 4'b0010};
      3'd7    : {step_count, step_kind} = {3'd4, 4'b1010};
      default : {step_count, step_kind} = {3'd0, 4'b0000};
    endcase
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    POWER,
    SCALE_ONE,
    WAIT_START,
    SCALE_TWO,
    DRAIN
  } state_t;

  localparam logic [1:0] KIND_POWER  = 2'd0;
  localparam logic [1:0] KIND_SQUARE = 2'd1;
  localparam logic [1:0] KIND_ONE    = 2'd2;
  localparam logic [1:0] KIND_TWO    = 2'd3;

  state_t          state;
  logic [2:0]      step;
  logic [2:0]      step_next;
  logic [3:0]      beam;
  logic            started;
  logic [15:0]     base;
  logic [15:0]     power_one;
  logic [15:0]     power_two;
  logic [7:0][1:0][15:0] state_x;
  logic            power_done;

  // multiplier issue
  logic            issue;
  logic [1:0]      issue_kind;
  logic [2:0]      issue_beam;
  logic [15:0]     operand_a0;
  logic [15:0]     operand_b0;
  logic [15:0]     operand_a1;
  logic [15:0]     operand_b1;

  // tags that follow the two multiplier stages
  logic [1:0]      tag_valid;
  logic [1:0][1:0] tag_kind;
  logic [1:0][2:0] tag_beam;
  logic            in_flight;

  logic [15:0]     rounded0;
  logic [15:0]     rounded1;

  always_comb begin
    in_flight = issue || (|tag_valid);
    sel_take = (state == IDLE) && sel_valid && !mac_horizon_one;
    step_next = step + 3'd1;
    power_done = tag_valid[1] && (tag_kind[1] == KIND_POWER);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      beam <= 4'd0;
      started <= 1'b0;
      issue <= 1'b0;
    end else begin
      issue <= 1'b0;

      if (mac_take) begin
        started <= 1'b1;
      end

      case (state)
        // the first step is always a square of a
        IDLE : begin
          if (sel_take) begin
            started <= 1'b0;
            step <= 3'd0;
            beam <= 4'd0;
            issue <= (step_count != 3'd0);
            state <= (step_count == 3'd0) ? SCALE_ONE : POWER;
          end
        end

        // the next step issues as the previous product arrives
        POWER : begin
          if (power_done) begin
            step <= step_next;
            if (step_next == step_count) begin
              state <= SCALE_ONE;
            end else begin
              issue <= 1'b1;
            end
          end
        end

        // eight beams, then the square for horizon 2
        SCALE_ONE : begin
          issue <= 1'b1;
          beam <= beam + 4'd1;
          if (beam == 4'd8) begin
            state <= WAIT_START;
          end
        end

        WAIT_START : begin
          if ((started || mac_take) && !in_flight) begin
            beam <= 4'd0;
            state <= SCALE_TWO;
          end
        end

        SCALE_TWO : begin
          issue <= 1'b1;
          beam <= beam + 4'd1;
          if (beam == 4'd7) begin
            state <= DRAIN;
          end
        end

        DRAIN : begin
          if (!in_flight) begin
            state <= IDLE;
          end
        end

        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Operands
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == IDLE && sel_take) begin
      state_x <= sel_state;
      job_track <= sel_track;
      base <= {1'b0, sel_coef, 3'b000};
      operand_a0 <= {1'b0, sel_coef, 3'b000};
      operand_b0 <= {1'b0, sel_coef, 3'b000};
      issue_kind <= KIND_POWER;
    end else if (state == POWER && power_done) begin
      operand_a0 <= rounded0;
      operand_b0 <= step_kind[step_next[1:0]] ? base : rounded0;
      issue_kind <= KIND_POWER;
    end else if (state == SCALE_ONE && beam == 4'd8) begin
      operand_a0 <= power_one;
      operand_b0 <= power_one;
      issue_kind <= KIND_SQUARE;
    end else if (state == SCALE_ONE || state == SCALE_TWO) begin
      operand_a0 <= state_x[beam[2:0]][0];
      operand_a1 <= state_x[beam[2:0]][1];
      operand_b0 <= (state == SCALE_ONE) ? power_one : power_two;
      operand_b1 <= (state == SCALE_ONE) ? power_one : power_two;
      issue_kind <= (state == SCALE_ONE) ? KIND_ONE : KIND_TWO;
      issue_beam <= beam[2:0];
    end
  end

  // -------------------------------------------------------------------------
  // Multipliers
  // -------------------------------------------------------------------------
  logic [31:0] product0;
  logic [31:0] product1;

  kfp_mul16 u_mul0 (
    .clk          (clk),
    .multiplicand (operand_a0),
    .multiplier   (operand_b0),
    .negate       (1'b0),
    .product      (product0)
  );

  kfp_mul16 u_mul1 (
    .clk          (clk),
    .multiplicand (operand_a1),
    .multiplier   (operand_b1),
    .negate       (1'b0),
    .product      (product1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 2'b0;
    end else begin
      tag_valid <= {tag_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind <= {tag_kind[0], issue_kind};
    tag_beam <= {tag_beam[0], issue_beam};
  end

  // -------------------------------------------------------------------------
  // Rounding
  // -------------------------------------------------------------------------
  // Q2.14 times Q2.14: add half an LSB, keep bits 29:14, saturate
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17] && !(&value[16:15])) begin
      return 16'h8000;
    end else if (!value[17] && (|value[16:15])) begin
      return 16'h7FFF;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [31:0] sum0;
  logic [31:0] sum1;

  always_comb begin
    sum0 = product0 + 32'h0000_2000;
    sum1 = product1 + 32'h0000_2000;
    rounded0 = saturate(sum0[31:14]);
    rounded1 = saturate(sum1[31:14]);
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      case (tag_kind[1])
        KIND_POWER  : power_one <= rounded0;
        KIND_SQUARE : power_two <= rounded0;
        KIND_ONE    : scaled_one[tag_beam[1]] <= {rounded1, rounded0};
        default     : scaled_two[tag_beam[1]] <= {rounded1, rounded0};
      endcase
    end else if (state == IDLE && sel_take) begin
      power_one <= {1'b0, sel_coef, 3'b000};
    end
  end

  // -------------------------------------------------------------------------
  // Job handshake
  // -------------------------------------------------------------------------
  // The job is offered once beam 0 of horizon 1 is written, because the lanes
  // read beam b no earlier than b cycles after they start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (mac_take) begin
      job_valid <= 1'b0;
    end else if (tag_valid[1] && tag_kind[1] == KIND_ONE && tag_beam[1] == 3'd0) begin
      job_valid <= 1'b1;
    end
  end

  always_comb begin
    beam_read = sel_take;
    beam_track = sel_track;
  end

endmodule
