// ---------------------------------------------------------------------------
// kfp_isqrt_seed.sv : seed table of the inverse square root
// ---------------------------------------------------------------------------

module kfp_isqrt_seed (
  input  logic [4:0]  index,
  output logic [9:0]  seed,
  output logic [19:0] seed_square
);

  // Entries 0 to 15 cover x in [1, 2) and 16 to 31 cover [2, 4), each octave
  // in 16 equal steps, so the step doubles in the upper octave. Each seed is
  // 2 / (sqrt(low) + sqrt(high)) of its segment in Q0.10, and the square is
  // stored exactly to save the first Newton step one multiplication.
  always_comb begin
    case (index)
      5'd0  : seed = 10'd1008;
      5'd1  : seed = 10'd979;
      5'd2  : seed = 10'd952;
      5'd3  : seed = 10'd928;
      5'd4  : seed = 10'd905;
      5'd5  : seed = 10'd883;
      5'd6  : seed = 10'd864;
      5'd7  : seed = 10'd845;
      5'd8  : seed = 10'd828;
      5'd9  : seed = 10'd811;
      5'd10 : seed = 10'd796;
      5'd11 : seed = 10'd781;
      5'd12 : seed = 10'd767;
      5'd13 : seed = 10'd754;
      5'd14 : seed = 10'd742;
      5'd15 : seed = 10'd730;
      5'd16 : seed = 10'd713;
      5'd17 : seed = 10'd692;
      5'd18 : seed = 10'd673;
      5'd19 : seed = 10'd656;
      5'd20 : seed = 10'd640;
      5'd21 : seed = 10'd625;
      5'd22 : seed = 10'd611;
      5'd23 : seed = 10'd597;
      5'd24 : seed = 10'd585;
      5'd25 : seed = 10'd574;
      5'd26 : seed = 10'd563;
      5'd27 : seed = 10'd552;
      5'd28 : seed = 10'd543;
      5'd29 : seed = 10'd533;
      5'd30 : seed = 10'd524;
      5'd31 : seed = 10'd516;
      default : seed = 10'd0;
    endcase
  end

  always_comb begin
    case (index)
      5'd0  : seed_square = 20'd1016064;
      5'd1  : seed_square = 20'd958441;
      5'd2  : seed_square = 20'd906304;
      5'd3  : seed_square = 20'd861184;
      5'd4  : seed_square = 20'd819025;
      5'd5  : seed_square = 20'd779689;
      5'd6  : seed_square = 20'd746496;
      5'd7  : seed_square = 20'd714025;
      5'd8  : seed_square = 20'd685584;
      5'd9  : seed_square = 20'd657721;
      5'd10 : seed_square = 20'd633616;
      5'd11 : seed_square = 20'd609961;
      5'd12 : seed_square = 20'd588289;
      5'd13 : seed_square = 20'd568516;
      5'd14 : seed_square = 20'd550564;
      5'd15 : seed_square = 20'd532900;
      5'd16 : seed_square = 20'd508369;
      5'd17 : seed_square = 20'd478864;
      5'd18 : seed_square = 20'd452929;
      5'd19 : seed_square = 20'd430336;
      5'd20 : seed_square = 20'd409600;
      5'd21 : seed_square = 20'd390625;
      5'd22 : seed_square = 20'd373321;
      5'd23 : seed_square = 20'd356409;
      5'd24 : seed_square = 20'd342225;
      5'd25 : seed_square = 20'd329476;
      5'd26 : seed_square = 20'd316969;
      5'd27 : seed_square = 20'd304704;
      5'd28 : seed_square = 20'd294849;
      5'd29 : seed_square = 20'd284089;
      5'd30 : seed_square = 20'd274576;
      5'd31 : seed_square = 20'd266256;
      default : seed_square = 20'd0;
    endcase
  end

endmodule
