// ---------------------------------------------------------------------------
// kfp_seq_pair.sv : pair decode of one wave of the array schedule
// ---------------------------------------------------------------------------

module kfp_seq_pair (
  input  logic [4:0] wave,
  input  logic [2:0] item,
  output logic       measure,
  output logic [2:0] first_item,
  output logic [2:0] last_item,
  output logic [2:0] column,
  output logic       handover_valid,
  output logic [2:0] handover,
  output logic [3:0] start_row
);

  logic       upper_group;
  logic [4:0] distance;
  logic [4:0] time_column;
  logic [4:0] time_first;

  assign measure     = (wave >= 5'd15);
  assign upper_group = (wave >= 5'd19);

  // Time update: noise column k meets factor column wave - k
  assign time_column = wave - {2'd0, item};
  assign time_first  = (wave > 5'd7) ? (wave - 5'd7) : 5'd0;

  // Measurement update: observation b meets factor column b - distance
  always_comb begin
    distance = wave - 5'd15;
    if (upper_group) begin
      distance = wave - 5'd19;
    end
  end

  always_comb begin
    if (measure) begin
      first_item     = distance[2:0];
      last_item      = 3'd3;
      column         = item - distance[2:0];
      handover_valid = (item != 3'd7);
      handover       = item + 3'd1;
      start_row      = {1'b0, column};
      if (upper_group) begin
        last_item = 3'd7;
        if (distance < 5'd4) begin
          first_item = 3'd4;
        end
      end
    end else begin
      first_item     = time_first[2:0];
      last_item      = wave[3:1];
      column         = time_column[2:0];
      handover_valid = (time_column[2:0] != 3'd7);
      handover       = time_column[2:0] + 3'd1;
      start_row      = {1'b0, time_column[2:0]} + 4'd2;
    end
  end

endmodule
