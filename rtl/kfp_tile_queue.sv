// ---------------------------------------------------------------------------
// kfp_tile_queue.sv : pending track FIFO with queued bits
// ---------------------------------------------------------------------------

module kfp_tile_queue (
  input  logic        clk,
  input  logic        rst_n,

  // intake
  input  logic        push,
  input  logic [5:0]  push_track,

  // scheduler
  input  logic        pop,
  input  logic        requeue,
  output logic        head_valid,
  output logic        head_more,
  output logic [5:0]  head_track,

  output logic [63:0] queued
);

  logic [5:0] entry [0:63];
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] count;

  logic       take;
  logic [5:0] second_tail;
  logic [6:0] count_next;

  assign head_valid = (count != 7'd0);
  assign head_more  = (count > 7'd1);
  assign head_track = entry[head];

  // A requeue moves the head to the tail and keeps its queued bit
  assign take        = (pop || requeue) && head_valid;
  assign second_tail = tail + {5'd0, push};

  always_comb begin
    count_next = count;
    if (push) begin
      count_next = count_next + 7'd1;
    end
    if (requeue && head_valid) begin
      count_next = count_next + 7'd1;
    end
    if (take) begin
      count_next = count_next - 7'd1;
    end
  end

  // Storage
  // Entries need no reset because count guards every read.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_track;
    end
    if (requeue && head_valid) begin
      entry[second_tail] <= entry[head];
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (take) begin
        head <= head + 6'd1;
      end
      tail  <= tail + {5'd0, push} + {5'd0, requeue && head_valid};
      count <= count_next;
    end
  end

  // Queued bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (push && push_track == t[5:0]) begin
          queued[t] <= 1'b1;
        end else if (pop && head_valid && head_track == t[5:0]) begin
          queued[t] <= 1'b0;
        end
      end
    end
  end

endmodule
