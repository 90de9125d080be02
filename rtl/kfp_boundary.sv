// ---------------------------------------------------------------------------
// kfp_boundary.sv : boundary processor, Givens coefficients from a pivot
// ---------------------------------------------------------------------------

module kfp_boundary
  import kfp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [15:0]      in_a,
  input  logic [31:0]      in_b,
  input  logic [7:0]       in_tag,
  output logic             out_valid,
  output logic [15:0]      out_c,
  output logic [31:0]      out_s,
  output logic [15:0]      out_r,
  output logic [INV_W-1:0] out_inv,
  output logic [7:0]       out_tag
);

  // 1.5 in Q2.38 plus the two ones that negate a carry-save pair
  localparam logic [41:0] HALF_STEP_BIAS = (42'd3 << 38) + 42'd2;
  localparam logic [42:0] INVERSE_HALF   = 43'd1 << 23;

  // -------------------------------------------------------------------------
  // Control pipeline
  // -------------------------------------------------------------------------

  logic [BP_LATENCY-1:1] valid_line;
  logic [7:0]            tag_line [1:BP_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      for (int stage = 1; stage < BP_LATENCY; stage++) begin
        tag_line[stage] <= '0;
      end
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      valid_line <= {valid_line[BP_LATENCY-2:1], in_valid};
      tag_line[1] <= in_tag;
      for (int stage = 2; stage < BP_LATENCY; stage++) begin
        tag_line[stage] <= tag_line[stage-1];
      end
      out_valid <= valid_line[BP_LATENCY-1];
      if (valid_line[BP_LATENCY-1]) begin
        out_tag <= tag_line[BP_LATENCY-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Operand delay lines
  // -------------------------------------------------------------------------

  // operands wait for the inverse, which is ready at stage 12
  logic [15:0] pivot_line   [1:12];
  logic [31:0] element_line [1:12];

  always_ff @(posedge clk) begin
    pivot_line[1] <= in_a;
    element_line[1] <= in_b;
    for (int stage = 2; stage <= 12; stage++) begin
      pivot_line[stage] <= pivot_line[stage-1];
      element_line[stage] <= element_line[stage-1];
    end
  end

  // -------------------------------------------------------------------------
  // Sum of squares, stages 2 and 3
  // -------------------------------------------------------------------------

  logic [31:0] square_sum   [3];
  logic [31:0] square_carry [3];
  logic [31:0] level_sum    [4];
  logic [31:0] level_carry  [4];
  logic [31:0] total;

  kfp_mul_wide #(
    .A_W (16),
    .B_W (16)
  ) u_square_pivot (
    .clk           (clk),
    .multiplicand  (pivot_line[1]),
    .multiplier    (pivot_line[1]),
    .negate        (1'b0),
    .partial_sum   (square_sum[0]),
    .partial_carry (square_carry[0]),
    .product       ()
  );

  kfp_mul_wide #(
    .A_W (16),
    .B_W (16)
  ) u_square_real (
    .clk           (clk),
    .multiplicand  (element_line[1][15:0]),
    .multiplier    (element_line[1][15:0]),
    .negate        (1'b0),
    .partial_sum   (square_sum[1]),
    .partial_carry (square_carry[1]),
    .product       ()
  );

  kfp_mul_wide #(
    .A_W (16),
    .B_W (16)
  ) u_square_imag (
    .clk           (clk),
    .multiplicand  (element_line[1][31:16]),
    .multiplier    (element_line[1][31:16]),
    .negate        (1'b0),
    .partial_sum   (square_sum[2]),
    .partial_carry (square_carry[2]),
    .product       ()
  );

  // six carry-save rows to two, then one adder; each square is at most
  // 2^30, so the sum fits 32 bits and the dropped carries are harmless
  always_comb begin
    level_sum[0] = square_sum[0] ^ square_carry[0] ^ square_sum[1];
    level_carry[0] = ((square_sum[0] & square_carry[0]) | (square_sum[0] & square_sum[1])
                      | (square_carry[0] & square_sum[1])) << 1;
    level_sum[1] = square_carry[1] ^ square_sum[2] ^ square_carry[2];
    level_carry[1] = ((square_carry[1] & square_sum[2]) | (square_carry[1] & square_carry[2])
                      | (square_sum[2] & square_carry[2])) << 1;
    level_sum[2] = level_sum[0] ^ level_carry[0] ^ level_sum[1];
    level_carry[2] = ((level_sum[0] & level_carry[0]) | (level_sum[0] & level_sum[1])
                      | (level_carry[0] & level_sum[1])) << 1;
    level_sum[3] = level_sum[2] ^ level_carry[2] ^ level_carry[1];
    level_carry[3] = ((level_sum[2] & level_carry[2]) | (level_sum[2] & level_carry[1])
                      | (level_carry[2] & level_carry[1])) << 1;
  end

  always_ff @(posedge clk) begin
    total <= level_sum[3] + level_carry[3];
  end

  // -------------------------------------------------------------------------
  // Normalise by an even shift and look up the seed, stage 4
  // -------------------------------------------------------------------------

  logic [3:0]  exponent_next;
  logic [31:0] normalised;
  logic [4:0]  seed_index;
  logic [9:0]  seed_value;
  logic [19:0] seed_square_value;
  logic [19:0] mantissa_line [4:12];
  logic [3:0]  exponent_line [4:14];
  logic        zero_line     [4:14];
  logic [9:0]  seed_line     [4:6];
  logic [19:0] seed_square;

  always_comb begin
    exponent_next = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (total[2*pair +: 2] != 2'b00) begin
        exponent_next = 4'(15 - pair);
      end
    end
    normalised = total << {exponent_next, 1'b0};
    if (normalised[31]) begin
      seed_index = {1'b1, normalised[30:27]};
    end else begin
      seed_index = {1'b0, normalised[29:26]};
    end
  end

  kfp_isqrt_seed u_seed (
    .index       (seed_index),
    .seed        (seed_value),
    .seed_square (seed_square_value)
  );

  always_ff @(posedge clk) begin
    mantissa_line[4] <= normalised[31:12];
    exponent_line[4] <= exponent_next;
    zero_line[4] <= (total == 32'd0);
    seed_line[4] <= seed_value;
    seed_square <= seed_square_value;
    for (int stage = 5; stage <= 12; stage++) begin
      mantissa_line[stage] <= mantissa_line[stage-1];
    end
    for (int stage = 5; stage <= 14; stage++) begin
      exponent_line[stage] <= exponent_line[stage-1];
      zero_line[stage] <= zero_line[stage-1];
    end
    seed_line[5] <= seed_line[4];
    seed_line[6] <= seed_line[5];
  end

  // -------------------------------------------------------------------------
  // First Newton step, stages 5 to 8
  // -------------------------------------------------------------------------

  // u0 = x y0^2 (Q2.18) and v0 = 1.5 - u0/2 (Q1.20) from one product
  logic [41:0] first_scale_sum;
  logic [41:0] first_scale_carry;
  logic [41:0] first_scale_product;
  logic [41:0] first_half_sum;
  logic [41:0] first_half_carry;
  logic [41:0] first_half_full;
  logic [20:0] first_half_step;
  logic [18:0] scale_line [7:8];

  kfp_mul_wide #(
    .A_W (21),
    .B_W (21)
  ) u_first_scale (
    .clk           (clk),
    .multiplicand  ({1'b0, mantissa_line[4]}),
    .multiplier    ({1'b0, seed_square}),
    .negate        (1'b0),
    .partial_sum   (first_scale_sum),
    .partial_carry (first_scale_carry),
    .product       (first_scale_product)
  );

  always_comb begin
    first_half_sum = ~first_scale_sum ^ ~first_scale_carry ^ HALF_STEP_BIAS;
    first_half_carry = ((~first_scale_sum & ~first_scale_carry)
                        | (~first_scale_sum & HALF_STEP_BIAS)
                        | (~first_scale_carry & HALF_STEP_BIAS)) << 1;
    first_half_full = first_half_sum + first_half_carry;
  end

  always_ff @(posedge clk) begin
    first_half_step <= first_half_full[39:19];
    scale_line[7] <= first_scale_product[38:20];
    scale_line[8] <= scale_line[7];
  end

  // y1 = y0 v0 and w = v0^2 in parallel
  logic [32:0] first_root_product;
  logic [43:0] step_square_product;
  logic [19:0] root_line [9:10];

  kfp_mul_wide #(
    .A_W (22),
    .B_W (11)
  ) u_first_root (
    .clk           (clk),
    .multiplicand  ({1'b0, first_half_step}),
    .multiplier    ({1'b0, seed_line[6]}),
    .negate        (1'b0),
    .partial_sum   (),
    .partial_carry (),
    .product       (first_root_product)
  );

  kfp_mul_wide #(
    .A_W (22),
    .B_W (22)
  ) u_step_square (
    .clk           (clk),
    .multiplicand  ({1'b0, first_half_step}),
    .multiplier    ({1'b0, first_half_step}),
    .negate        (1'b0),
    .partial_sum   (),
    .partial_carry (),
    .product       (step_square_product)
  );

  always_ff @(posedge clk) begin
    root_line[9] <= first_root_product[29:10];
    root_line[10] <= root_line[9];
  end

  // -------------------------------------------------------------------------
  // Second Newton step, stages 9 to 12
  // -------------------------------------------------------------------------

  // u1 = u0 v0^2 equals x y1^2 without waiting for y1
  logic [41:0] second_scale_sum;
  logic [41:0] second_scale_carry;
  logic [41:0] second_half_sum;
  logic [41:0] second_half_carry;
  logic [41:0] second_half_full;
  logic [20:0] second_half_step;

  kfp_mul_wide #(
    .A_W (22),
    .B_W (20)
  ) u_second_scale (
    .clk           (clk),
    .multiplicand  ({1'b0, step_square_product[40:20]}),
    .multiplier    ({1'b0, scale_line[8]}),
    .negate        (1'b0),
    .partial_sum   (second_scale_sum),
    .partial_carry (second_scale_carry),
    .product       ()
  );

  always_comb begin
    second_half_sum = ~second_scale_sum ^ ~second_scale_carry ^ HALF_STEP_BIAS;
    second_half_carry = ((~second_scale_sum & ~second_scale_carry)
                         | (~second_scale_sum & HALF_STEP_BIAS)
                         | (~second_scale_carry & HALF_STEP_BIAS)) << 1;
    second_half_full = second_half_sum + second_half_carry;
  end

  always_ff @(posedge clk) begin
    second_half_step <= second_half_full[39:19];
  end

  // y2 = y1 v1 in Q1.20 for r, and rounded to Q0.16 for the inverse
  logic [42:0] second_root_sum;
  logic [42:0] second_root_carry;
  logic [42:0] second_root_product;
  logic [42:0] inverse_sum;
  logic [42:0] inverse_carry;
  logic [42:0] inverse_full;
  logic [15:0] inverse_line [12:14];

  kfp_mul_wide #(
    .A_W (22),
    .B_W (21)
  ) u_second_root (
    .clk           (clk),
    .multiplicand  ({1'b0, second_half_step}),
    .multiplier    ({1'b0, root_line[10]}),
    .negate        (1'b0),
    .partial_sum   (second_root_sum),
    .partial_carry (second_root_carry),
    .product       (second_root_product)
  );

  always_comb begin
    inverse_sum = second_root_sum ^ second_root_carry ^ INVERSE_HALF;
    inverse_carry = ((second_root_sum & second_root_carry) | (second_root_sum & INVERSE_HALF)
                     | (second_root_carry & INVERSE_HALF)) << 1;
    inverse_full = inverse_sum + inverse_carry;
  end

  // y = 1 rounds to 2^16, which saturates
  always_ff @(posedge clk) begin
    if (inverse_full[42:40] != 3'd0) begin
      inverse_line[12] <= 16'hFFFF;
    end else begin
      inverse_line[12] <= inverse_full[39:24];
    end
    inverse_line[13] <= inverse_line[12];
    inverse_line[14] <= inverse_line[13];
  end

  // -------------------------------------------------------------------------
  // Coefficients and new pivot, stages 13 and 14
  // -------------------------------------------------------------------------

  logic signed [32:0] cosine_product;
  logic signed [32:0] sine_real_product;
  logic signed [32:0] sine_imag_product;
  logic [41:0]        radius_product;

  kfp_mul_wide #(
    .A_W (17),
    .B_W (16)
  ) u_cosine (
    .clk           (clk),
    .multiplicand  ({1'b0, inverse_line[12]}),
    .multiplier    (pivot_line[12]),
    .negate        (1'b0),
    .partial_sum   (),
    .partial_carry (),
    .product       (cosine_product)
  );

  kfp_mul_wide #(
    .A_W (17),
    .B_W (16)
  ) u_sine_real (
    .clk           (clk),
    .multiplicand  ({1'b0, inverse_line[12]}),
    .multiplier    (element_line[12][15:0]),
    .negate        (1'b0),
    .partial_sum   (),
    .partial_carry (),
    .product       (sine_real_product)
  );

  kfp_mul_wide #(
    .A_W (17),
    .B_W (16)
  ) u_sine_imag (
    .clk           (clk),
    .multiplicand  ({1'b0, inverse_line[12]}),
    .multiplier    (element_line[12][31:16]),
    .negate        (1'b0),
    .partial_sum   (),
    .partial_carry (),
    .product       (sine_imag_product)
  );

  // r = x y 2^(15 - exponent)
  kfp_mul_wide #(
    .A_W (21),
    .B_W (21)
  ) u_radius (
    .clk           (clk),
    .multiplicand  ({1'b0, mantissa_line[12]}),
    .multiplier    ({1'b0, second_root_product[39:20]}),
    .negate        (1'b0),
    .partial_sum   (),
    .partial_carry (),
    .product       (radius_product)
  );

  // -------------------------------------------------------------------------
  // Round, scale and saturate, stage 15
  // -------------------------------------------------------------------------

  function automatic logic [15:0] round_coefficient(
    input logic signed [32:0] value,
    input logic [3:0]         shift_less_one
  );
    logic signed [32:0] shifted;
    logic signed [32:0] rounded;
    shifted = value >>> shift_less_one;
    rounded = (shifted + 33'sd1) >>> 1;
    if (rounded > 33'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -33'sd32767) begin
      return -16'sd32767;
    end
    return rounded[15:0];
  endfunction

  logic [3:0]  coefficient_shift;
  logic [17:0] radius_shifted;
  logic [17:0] radius_rounded;
  logic [15:0] cosine_next;
  logic [31:0] sine_next;
  logic [15:0] radius_next;

  always_comb begin
    coefficient_shift = 4'd15 - exponent_line[14];
    cosine_next = round_coefficient(cosine_product, coefficient_shift);
    sine_next = {round_coefficient(sine_imag_product, coefficient_shift),
                 round_coefficient(sine_real_product, coefficient_shift)};

    radius_shifted = radius_product[39:22] >> exponent_line[14];
    radius_rounded = (radius_shifted + 18'd1) >> 1;
    if (radius_rounded > 18'd32767) begin
      radius_next = 16'd32767;
    end else begin
      radius_next = radius_rounded[15:0];
    end
  end

  // a zero sum leaves the row as it is
  always_ff @(posedge clk) begin
    if (zero_line[14]) begin
      out_c <= 16'd32767;
      out_s <= '0;
      out_r <= '0;
      out_inv <= '0;
    end else begin
      out_c <= cosine_next;
      out_s <= sine_next;
      out_r <= radius_next;
      out_inv <= {exponent_line[14], inverse_line[14]};
    end
  end

endmodule
