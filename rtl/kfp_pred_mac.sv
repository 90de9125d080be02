// ---------------------------------------------------------------------------
// kfp_pred_mac.sv : two complex multiply-accumulate lanes
// ---------------------------------------------------------------------------

module kfp_pred_mac (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             job_valid,
  input  logic [255:0]     job_state,
  input  logic [24:0]      power_one,
  input  logic [24:0]      power_two,
  input  logic             space,
  output logic             take,
  output logic             horizon_one,

  // schedule to the basis, stage 0
  output logic             seq_valid,
  output logic [4:0]       seq_pair,
  output logic [2:0]       seq_beam,

  // basis at stage 2
  input  logic [1:0][14:0] cos_magnitude,
  input  logic [1:0][14:0] sin_magnitude,
  input  logic [1:0]       cos_negative,
  input  logic [1:0]       sin_negative,

  // one scaled coefficient a lane, antennas 2j and 2j + 1, position j mod 4
  output logic             result_valid,
  output logic [1:0]       result_position,
  output logic [1:0][31:0] result
);

  // -------------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------------
  // Beams run fastest, then antenna pairs, then the horizon.
  logic       active;
  logic       horizon;
  logic [4:0] pair;
  logic [2:0] beam;
  logic       at_end;

  always_comb begin
    at_end = horizon && (pair == 5'd31) && (beam == 3'd7);
    take = job_valid && space && (!active || at_end);
    horizon_one = active && !horizon;
    seq_valid = active;
    seq_pair = pair;
    seq_beam = beam;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      horizon <= 1'b0;
      pair <= 5'd0;
      beam <= 3'd0;
    end else if (take) begin
      active <= 1'b1;
      horizon <= 1'b0;
      pair <= 5'd0;
      beam <= 3'd0;
    end else if (active) begin
      beam <= beam + 3'd1;
      if (beam == 3'd7) begin
        pair <= pair + 5'd1;
        if (pair == 5'd31) begin
          horizon <= 1'b1;
        end
      end
      if (at_end) begin
        active <= 1'b0;
      end
    end
  end

  // The power of horizon 2 is taken as horizon 1 ends, because the transition
  // starts on the next return from then on.
  logic [24:0] scale_one;
  logic [24:0] scale_two;

  always_ff @(posedge clk) begin
    if (take) begin
      scale_one <= power_one;
    end
    if (active && !horizon && pair == 5'd31 && beam == 3'd7) begin
      scale_two <= power_two;
    end
  end

  // -------------------------------------------------------------------------
  // Tags and state, stages 1 to 6
  // -------------------------------------------------------------------------
  localparam int STAGES = 6;

  logic [STAGES:1]      tag_valid;
  logic [STAGES-1:1]    tag_first;
  logic [STAGES:1]      tag_last;
  logic [STAGES:1][1:0] tag_position;
  logic [STAGES:1]      tag_horizon;
  logic [31:0]          state_stage1;
  logic [31:0]          state_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-1:1], active};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[STAGES-2:1], beam == 3'd0};
    tag_last <= {tag_last[STAGES-1:1], beam == 3'd7};
    tag_position <= {tag_position[STAGES-1:1], pair[1:0]};
    tag_horizon <= {tag_horizon[STAGES-1:1], horizon};
  end

  always_ff @(posedge clk) begin
    if (active) begin
      state_stage1 <= job_state[32 * beam +: 32];
    end
    if (tag_valid[1]) begin
      state_stage2 <= state_stage1;
    end
  end

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  // The basis sign goes into each multiplier's negate input; the real part
  // subtracts x_Q sin, so that product takes the opposite sign.
  logic [1:0][35:0] acc_real;
  logic [1:0][35:0] acc_imag;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [31:0] product_rc;
    logic [31:0] product_qs;
    logic [31:0] product_rs;
    logic [31:0] product_qc;
    logic [32:0] pair_real;
    logic [32:0] pair_imag;
    logic [35:0] sum_real;
    logic [35:0] sum_imag;

    kfp_mul16 u_mul_rc (
      .clk          (clk),
      .multiplicand (state_stage2[15:0]),
      .multiplier   ({1'b0, cos_magnitude[lane]}),
      .negate       (cos_negative[lane]),
      .product      (product_rc)
    );

    kfp_mul16 u_mul_qs (
      .clk          (clk),
      .multiplicand (state_stage2[31:16]),
      .multiplier   ({1'b0, sin_magnitude[lane]}),
      .negate       (!sin_negative[lane]),
      .product      (product_qs)
    );

    kfp_mul16 u_mul_rs (
      .clk          (clk),
      .multiplicand (state_stage2[15:0]),
      .multiplier   ({1'b0, sin_magnitude[lane]}),
      .negate       (sin_negative[lane]),
      .product      (product_rs)
    );

    kfp_mul16 u_mul_qc (
      .clk          (clk),
      .multiplicand (state_stage2[31:16]),
      .multiplier   ({1'b0, cos_magnitude[lane]}),
      .negate       (cos_negative[lane]),
      .product      (product_qc)
    );

    // full-precision sum over the 8 beams, one two-input add a stage
    always_ff @(posedge clk) begin
      if (tag_valid[4]) begin
        pair_real <= {product_rc[31], product_rc} + {product_qs[31], product_qs};
        pair_imag <= {product_rs[31], product_rs} + {product_qc[31], product_qc};
      end
    end

    always_comb begin
      sum_real = (tag_first[5] ? 36'd0 : acc_real[lane]) + {{3{pair_real[32]}}, pair_real};
      sum_imag = (tag_first[5] ? 36'd0 : acc_imag[lane]) + {{3{pair_imag[32]}}, pair_imag};
    end

    always_ff @(posedge clk) begin
      if (tag_valid[5]) begin
        acc_real[lane] <= sum_real;
        acc_imag[lane] <= sum_imag;
      end
    end

  end

  // -------------------------------------------------------------------------
  // Power and rounding to O, stages 7 to 12
  // -------------------------------------------------------------------------
  // The four sums of a pair wait in a shift register and pass one a cycle
  // through a single multiplier. The product of a Q6.29 sum and the
  // mantissa is shifted right by 24 + shift, rounded once and saturated.
  logic [3:0][35:0] waiting;
  logic [3:0]       waiting_valid;
  logic [19:0]      scale_mantissa;
  logic [4:0]       scale_shift;
  logic [1:0]       scale_valid;
  logic [1:0][1:0]  scale_index;
  logic [1:0]       issue_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 4'b0;
    end else if (tag_valid[6] && tag_last[6]) begin
      waiting_valid <= 4'b1111;
    end else begin
      waiting_valid <= {1'b0, waiting_valid[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[6] && tag_last[6]) begin
      waiting <= {acc_imag[1], acc_real[1], acc_imag[0], acc_real[0]};
      {scale_shift, scale_mantissa} <= tag_horizon[6] ? scale_two : scale_one;
      result_position <= tag_position[6];
      issue_index <= 2'd0;
    end else begin
      waiting <= {36'd0, waiting[3:1]};
      issue_index <= issue_index + 2'd1;
    end
  end

  logic [56:0] partial_sum;
  logic [56:0] partial_carry;
  logic [56:0] product;

  kfp_mul_wide #(
    .A_W (36),
    .B_W (21)
  ) u_mul_power (
    .clk           (clk),
    .multiplicand  (waiting[0]),
    .multiplier    ({1'b0, scale_mantissa}),
    .negate        (1'b0),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry),
    .product       (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 2'b0;
    end else begin
      scale_valid <= {scale_valid[0], waiting_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    scale_index <= {scale_index[0], issue_index};
  end

  // floor(product / 2^23) keeps the rounding bit, the last shift halves it
  logic signed [33:0] coarse;
  logic signed [33:0] shifted;
  logic signed [34:0] halved;
  logic [15:0]        scaled;

  always_comb begin
    coarse = $signed(product[56:23]);
    shifted = coarse >>> scale_shift;
    halved = ($signed({shifted[33], shifted}) + 35'sd1) >>> 1;
    if (halved > 35'sd32767) begin
      scaled = 16'h7FFF;
    end else if (halved < -35'sd32768) begin
      scaled = 16'h8000;
    end else begin
      scaled = halved[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid[1]) begin
      case (scale_index[1])
        2'd0    : result[0][15:0] <= scaled;
        2'd1    : result[0][31:16] <= scaled;
        2'd2    : result[1][15:0] <= scaled;
        default : result[1][31:16] <= scaled;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= scale_valid[1] && (scale_index[1] == 2'd3);
    end
  end

endmodule
