// ---------------------------------------------------------------------------
// kfp_pred_mac.sv : two complex multiply-accumulate lanes
// ---------------------------------------------------------------------------

module kfp_pred_mac (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             job_valid,
  input  logic [255:0]     scaled_one,
  input  logic [255:0]     scaled_two,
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

  // one rounded coefficient a lane, antennas 2j and 2j + 1, position j mod 4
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

  // -------------------------------------------------------------------------
  // Tags and state, stages 1 to 6
  // -------------------------------------------------------------------------
  localparam int STAGES = 6;

  logic [STAGES:1]      tag_valid;
  logic [STAGES-1:1]    tag_first;
  logic [STAGES:1]      tag_last;
  logic [STAGES:1][1:0] tag_position;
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
  end

  always_ff @(posedge clk) begin
    if (active) begin
      state_stage1 <= horizon ? scaled_two[32 * beam +: 32] : scaled_one[32 * beam +: 32];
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
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [31:0] product_rc;
    logic [31:0] product_qs;
    logic [31:0] product_rs;
    logic [31:0] product_qc;
    logic [32:0] pair_real;
    logic [32:0] pair_imag;
    logic [35:0] acc_real;
    logic [35:0] acc_imag;
    logic [35:0] sum_real;
    logic [35:0] sum_imag;
    logic [35:0] round_real;
    logic [35:0] round_imag;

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
      sum_real = (tag_first[5] ? 36'd0 : acc_real) + {{3{pair_real[32]}}, pair_real};
      sum_imag = (tag_first[5] ? 36'd0 : acc_imag) + {{3{pair_imag[32]}}, pair_imag};
    end

    always_ff @(posedge clk) begin
      if (tag_valid[5]) begin
        acc_real <= sum_real;
        acc_imag <= sum_imag;
      end
    end

    // Q6.29 to Q5.11: add half an LSB, keep bits 33:18, saturate
    always_comb begin
      round_real = acc_real + 36'h0_0002_0000;
      round_imag = acc_imag + 36'h0_0002_0000;
    end

    always_ff @(posedge clk) begin
      if (tag_valid[6] && tag_last[6]) begin
        result[lane][15:0] <= saturate(round_real[35:18]);
        result[lane][31:16] <= saturate(round_imag[35:18]);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17] && !(&value[16:15])) begin
      return 16'h8000;
    end else if (!value[17] && (|value[16:15])) begin
      return 16'h7FFF;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= tag_valid[6] && tag_last[6];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[6] && tag_last[6]) begin
      result_position <= tag_position[6];
    end
  end

endmodule
