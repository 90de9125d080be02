// ---------------------------------------------------------------------------
// kfp_pred_transition.sv : transition powers and job state
// ---------------------------------------------------------------------------

module kfp_pred_transition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   symbols,

  input  logic         sel_valid,
  output logic         sel_lock,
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
  output logic [255:0] job_state,
  output logic [24:0]  power_one,
  output logic [24:0]  power_two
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
  // Base a as mantissa and exponent
  // -------------------------------------------------------------------------
  // a = mantissa x 2^(exponent - 19) with the mantissa in [2^19, 2^20), or 0
  logic [3:0]        lead;
  logic [19:0]       base_mantissa;
  logic signed [8:0] base_exponent;

  always_comb begin
    lead = 4'd0;
    for (int position = 0; position < 12; position++) begin
      if (sel_coef[position]) begin
        lead = 4'(position);
      end
    end
    base_mantissa = {sel_coef, 8'd0} << (4'd11 - lead);
    base_exponent = $signed({5'd0, lead}) - 9'sd11;
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    POWER,
    OFFER
  } state_t;

  state_t            state;
  logic [2:0]        step;
  logic [2:0]        step_next;
  logic              start;
  logic              issue;
  logic [1:0]        tag_valid;
  logic              product_done;
  logic [19:0]       keep_mantissa;
  logic signed [8:0] keep_exponent;

  // rounded product
  logic [19:0]       result_mantissa;
  logic signed [8:0] result_exponent;

  always_comb begin
    start = (state == IDLE) && sel_valid && !mac_horizon_one;
    sel_lock = start;
    sel_take = mac_take;
    beam_read = start;
    beam_track = sel_track;
    step_next = step + 3'd1;
    product_done = tag_valid[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      issue <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      issue <= 1'b0;

      case (state)
        // the first product is always a square of a
        IDLE : begin
          if (start) begin
            step <= 3'd0;
            issue <= 1'b1;
            state <= POWER;
          end
        end

        // the next step issues as the previous product arrives, a^2N comes last
        POWER : begin
          if (product_done) begin
            step <= step_next;
            if (step_next == step_count + 3'd1) begin
              job_valid <= 1'b1;
              state <= OFFER;
            end else begin
              issue <= 1'b1;
            end
          end
        end

        OFFER : begin
          if (mac_take) begin
            job_valid <= 1'b0;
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
  logic [19:0]       operand_a;
  logic [19:0]       operand_b;
  logic signed [8:0] operand_exponent;
  logic [1:0][8:0]   tag_exponent;

  always_ff @(posedge clk) begin
    if (start) begin
      job_track <= sel_track;
      keep_mantissa <= base_mantissa;
      keep_exponent <= base_exponent;
      operand_a <= base_mantissa;
      operand_b <= base_mantissa;
      operand_exponent <= base_exponent + base_exponent;
    end else if (state == POWER && product_done) begin
      operand_a <= result_mantissa;
      if (step_next != step_count && step_kind[step_next[1:0]]) begin
        operand_b <= keep_mantissa;
        operand_exponent <= result_exponent + keep_exponent;
      end else begin
        operand_b <= result_mantissa;
        operand_exponent <= result_exponent + result_exponent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mac_take) begin
      job_state <= sel_state;
    end
  end

  // -------------------------------------------------------------------------
  // Multiplier
  // -------------------------------------------------------------------------
  logic [41:0] partial_sum;
  logic [41:0] partial_carry;
  logic [41:0] product;

  kfp_mul_wide #(
    .A_W (21),
    .B_W (21)
  ) u_mul (
    .clk           (clk),
    .multiplicand  ({1'b0, operand_a}),
    .multiplier    ({1'b0, operand_b}),
    .negate        (1'b0),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry),
    .product       (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 2'b0;
    end else begin
      tag_valid <= {tag_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_exponent <= {tag_exponent[0], operand_exponent};
  end

  // -------------------------------------------------------------------------
  // Normalisation
  // -------------------------------------------------------------------------
  // The product of two mantissas lies in [2^38, 2^40). Keep 20 bits below the
  // leading one, round half up, and renormalise a carry out of the rounding.
  logic [20:0]       rounded;
  logic signed [8:0] product_exponent;

  always_comb begin
    product_exponent = $signed(tag_exponent[1]);
    if (product[39]) begin
      rounded = {1'b0, product[39:20]} + 21'(product[19]);
      result_exponent = product_exponent + 9'sd1;
    end else begin
      rounded = {1'b0, product[38:19]} + 21'(product[18]);
      result_exponent = product_exponent;
    end
    if (rounded[20]) begin
      result_mantissa = 20'h8_0000;
      result_exponent = result_exponent + 9'sd1;
    end else begin
      result_mantissa = rounded[19:0];
    end
  end

  // -------------------------------------------------------------------------
  // Powers for the lanes
  // -------------------------------------------------------------------------
  // The lanes shift the product of the sum and the mantissa right by
  // 24 + (13 - exponent). A shift beyond 31 leaves nothing of any sum, so the
  // mantissa is cleared instead.
  function automatic logic [24:0] lane_power(input logic [19:0] mantissa,
                                             input logic signed [8:0] exponent);
    logic signed [9:0] shift;
    shift = 10'sd13 - 10'(exponent);
    if (shift > 10'sd31) begin
      return 25'd0;
    end else begin
      return {shift[4:0], mantissa};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (start && step_count == 3'd0) begin
      power_one <= lane_power(base_mantissa, base_exponent);
    end else if (state == POWER && product_done && step_next == step_count) begin
      power_one <= lane_power(result_mantissa, result_exponent);
    end
  end

  always_ff @(posedge clk) begin
    if (state == POWER && product_done && step_next == step_count + 3'd1) begin
      power_two <= lane_power(result_mantissa, result_exponent);
    end
  end

endmodule
