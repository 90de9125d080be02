// ---------------------------------------------------------------------------
// kfp_mul16.sv : signed 16x16 multiplier, two pipeline stages
// ---------------------------------------------------------------------------

module kfp_mul16 (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [31:0] product
);

  logic [31:0] partial_sum;
  logic [31:0] partial_carry;

  kfp_mul_wide #(
    .A_W (16),
    .B_W (16)
  ) u_core (
    .clk           (clk),
    .multiplicand  (multiplicand),
    .multiplier    (multiplier),
    .negate        (negate),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry),
    .product       (product)
  );

endmodule
