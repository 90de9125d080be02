// ---------------------------------------------------------------------------
// kfp_mul_wide.sv : signed Booth multiplier, two pipeline stages
// ---------------------------------------------------------------------------

module kfp_mul_wide #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic                   clk,
  input  logic [A_W-1:0]         multiplicand,
  input  logic [B_W-1:0]         multiplier,
  input  logic                   negate,
  output logic [A_W+B_W-1:0]     partial_sum,
  output logic [A_W+B_W-1:0]     partial_carry,
  output logic [A_W+B_W-1:0]     product
);

  // The multiplicand must be at least as wide as the multiplier, so that the
  // last row's negation bit fits below the constant row's first set bit. The
  // multiplier needs at least three bits, so that one reduction level exists.
  localparam int P_W    = A_W + B_W;
  localparam int B_EVEN = B_W + (B_W % 2);
  localparam int DIGITS = B_EVEN / 2;
  localparam int ROWS   = DIGITS + 1;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + (count % 3);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // sign-extension constant, minus the sum of every row's top weight
  function automatic logic [P_W-1:0] extension_constant();
    logic [P_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (P_W'(1) << (A_W + 2 * digit));
    end
    return ~total + P_W'(1);
  endfunction

  localparam logic [P_W-1:0] EXTENSION = extension_constant();

  // -------------------------------------------------------------------------
  // Booth recoding and partial products
  // -------------------------------------------------------------------------

  logic [B_EVEN:0]     recode_bits;
  logic [A_W:0]        multiplicand_wide;
  logic [DIGITS-1:0]   row_sign;
  logic [A_W:0]        row_value [DIGITS];
  logic [P_W-1:0]      first_rows [ROWS];

  assign multiplicand_wide = {multiplicand[A_W-1], multiplicand};

  always_comb begin
    recode_bits = {{(B_EVEN-B_W){multiplier[B_W-1]}}, multiplier, 1'b0};
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic bit_high;
    logic bit_mid;
    logic bit_low;
    logic select_one;
    logic select_two;
    logic [A_W:0] magnitude;

    always_comb begin
      bit_high = recode_bits[2*digit+2];
      bit_mid = recode_bits[2*digit+1];
      bit_low = recode_bits[2*digit];
      select_one = bit_mid ^ bit_low;
      select_two = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
      // negate flips every digit, which stays exact for the most negative multiplier
      row_sign[digit] = bit_high ^ negate;
      if (select_one) begin
        magnitude = multiplicand_wide;
      end else if (select_two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      row_value[digit] = magnitude ^ {(A_W+1){row_sign[digit]}};
    end
  end

  // rows: inverted top bit, negation bit of the row below in the free low bits
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [P_W-1:0] row;
    logic           carry_in;
    if (digit > 0) begin : g_carry
      assign carry_in = row_sign[digit-1];
    end else begin : g_first
      assign carry_in = 1'b0;
    end
    always_comb begin
      row = P_W'(carry_in) << ((digit > 0) ? 2 * digit - 2 : 0);
      row[2*digit +: A_W+1] = {~row_value[digit][A_W], row_value[digit][A_W-1:0]};
    end
    assign first_rows[digit] = row;
  end

  // constant row, also holding the last row's negation bit
  assign first_rows[DIGITS] = EXTENSION | (P_W'(row_sign[DIGITS-1]) << (2 * DIGITS - 2));

  // -------------------------------------------------------------------------
  // Carry-save reduction
  // -------------------------------------------------------------------------

  // one row array a level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [P_W-1:0] rows [COUNT];
    logic [P_W-1:0] next [rows_after(level + 1)];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign rows[index] = first_rows[index];
      end
    end else begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign rows[index] = g_level[level-1].next[index];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      assign next[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
                                | (rows[3*group+1] & rows[3*group+2])) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign next[2*GROUPS+rest-3*GROUPS] = rows[rest];
    end
  end

  // -------------------------------------------------------------------------
  // Stage registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    partial_sum <= g_level[LEVELS-1].next[0];
    partial_carry <= g_level[LEVELS-1].next[1];
  end

  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

endmodule
