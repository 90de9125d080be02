// ---------------------------------------------------------------------------
// kfp_sequencer.sv : wave schedule and hazard control of the array
// ---------------------------------------------------------------------------

module kfp_sequencer
  import kfp_pkg::*;
  import kfp_array_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // run control
  input  logic       run_start,
  input  logic       run_slot,
  output logic       run_busy,
  output logic       run_done,
  output logic       slot,

  // boundary processor requests
  output logic       bp_issue,
  output addr_t      bp_src_a,
  output addr_t      bp_src_b,
  output logic [7:0] bp_tag,

  // rotator requests
  output logic       rot_issue,
  output logic [1:0] rot_op,
  output addr_t      rot_src_p,
  output addr_t      rot_src_q,
  output logic [2:0] rot_ctx,
  output logic [7:0] rot_tag
);

  localparam int FIFO_DEPTH = 4;
  localparam int BP_STAGES  = BP_LATENCY + 1;
  localparam int RP_STAGES  = RP_LATENCY + 1;
  localparam logic [4:0] LAST_WAVE = 5'd26;

  logic busy;
  logic start;

  assign start    = run_start && !busy;
  assign run_busy = busy;

  // ---------------------------------------------------------------------------
  // Pending writes
  // ---------------------------------------------------------------------------

  // One bit for each operand that an issued rotator op will write. An op
  // whose source is pending waits, or it would read the old value.
  logic [TRACKED-1:0] pending;
  logic [TRACKED-1:0] pending_set;
  logic [TRACKED-1:0] pending_clear;

  function automatic logic is_pending(input logic [TRACKED-1:0] bits, input addr_t address);
    if (address < addr_t'(TRACKED)) begin
      return bits[address];
    end
    return 1'b0;
  endfunction

  function automatic logic [TRACKED-1:0] mark(input addr_t address);
    logic [TRACKED-1:0] bits;
    bits = '0;
    if (address < addr_t'(TRACKED)) begin
      bits[address] = 1'b1;
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Rotator op stream
  // ---------------------------------------------------------------------------

  logic      gen_step;
  logic      gen_valid;
  logic      gen_done;
  rot_desc_t gen_desc;

  rot_desc_t  fifo [FIFO_DEPTH];
  logic [2:0] count;
  rot_desc_t  head;
  logic       head_valid;

  assign head       = fifo[0];
  assign head_valid = (count != 3'd0);
  assign gen_step   = busy && !gen_done && (count < 3'(FIFO_DEPTH));

  kfp_seq_gen u_gen (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .step     (gen_step),
    .op_valid (gen_valid),
    .desc     (gen_desc),
    .done     (gen_done)
  );

  // Shift-register queue, so that the head is always a plain register.
  // Entries need no reset because count guards every read.
  always_ff @(posedge clk) begin
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      if (rot_issue) begin
        if (gen_valid && (k == int'(count) - 1)) begin
          fifo[k] <= gen_desc;
        end else if (k < FIFO_DEPTH - 1) begin
          fifo[k] <= fifo[k + 1];
        end
      end else if (gen_valid && (k == int'(count))) begin
        fifo[k] <= gen_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      count <= 3'd0;
    end else begin
      count <= count - {2'd0, rot_issue} + {2'd0, gen_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary results by coefficient register
  // ---------------------------------------------------------------------------

  // Each coefficient register keeps the wave of its last boundary result, and
  // a rotation takes it only for its own wave. The generator can run a wave
  // ahead, while the register still holds the result of the wave two before.
  logic [7:0] ctx_valid;
  logic [4:0] ctx_wave [8];

  // ---------------------------------------------------------------------------
  // Delay lines, matching the processor latencies
  // ---------------------------------------------------------------------------

  // A rotator op retires one cycle before its result is written, because a
  // following op reads its operands one cycle after issue.
  logic  rot_line_valid    [RP_STAGES];
  addr_t rot_line_dst_p    [RP_STAGES];
  addr_t rot_line_dst_q    [RP_STAGES];
  logic  rot_line_handover [RP_STAGES];

  logic       bp_line_valid [BP_STAGES];
  logic [2:0] bp_line_ctx   [BP_STAGES];
  logic [4:0] bp_line_wave  [BP_STAGES];

  logic rot_retire;
  logic rot_retire_handover;
  logic bp_retire;
  logic lines_empty;

  assign rot_retire          = rot_line_valid[RP_STAGES - 1];
  assign rot_retire_handover = rot_retire && rot_line_handover[RP_STAGES - 1];
  assign bp_retire           = bp_line_valid[BP_STAGES - 1];

  always_comb begin
    lines_empty = 1'b1;
    for (int k = 0; k < RP_STAGES; k++) begin
      if (rot_line_valid[k]) begin
        lines_empty = 1'b0;
      end
    end
    for (int k = 0; k < BP_STAGES; k++) begin
      if (bp_line_valid[k]) begin
        lines_empty = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rotator issue
  // ---------------------------------------------------------------------------

  logic [1:0] fold_count;
  logic       scale_gate;
  logic       coefficients_ready;
  logic       operands_ready;

  assign coefficients_ready = (head.op != OP_ROT)
                           || (ctx_valid[head.ctx] && (ctx_wave[head.ctx] == head.wave));
  assign operands_ready     = !is_pending(pending, head.src_p)
                           && !is_pending(pending, head.src_q)
                           && !is_pending(pending, head.src_s);
  assign rot_issue          = busy && head_valid && (fold_count == 2'd0)
                           && coefficients_ready && operands_ready;

  assign rot_op    = head.op;
  assign rot_src_p = head.src_p;
  assign rot_src_q = head.src_q;
  assign rot_ctx   = head.ctx;
  assign rot_tag   = head.tag;

  // ---------------------------------------------------------------------------
  // Boundary issue
  // ---------------------------------------------------------------------------

  logic       bp_active;
  logic       bp_first;
  logic [4:0] bp_wave;
  logic [2:0] bp_item;
  logic [3:0] bp_wait;

  // registered descriptor of the current pair
  addr_t      bp_a_q;
  addr_t      bp_b_q;
  logic [2:0] bp_ctx_q;
  logic       bp_handover_q;
  logic       bp_last_q;
  logic [7:0] bp_tag_q;

  // next pair
  logic [2:0] following_first_item;
  logic [4:0] next_wave;
  logic [2:0] next_item;

  kfp_seq_pair u_following (
    .wave           (bp_wave + 5'd1),
    .item           (3'd0),
    .measure        (),
    .first_item     (following_first_item),
    .last_item      (),
    .column         (),
    .handover_valid (),
    .handover       (),
    .start_row      ()
  );

  always_comb begin
    if (start) begin
      next_wave = 5'd0;
      next_item = 3'd0;
    end else if (bp_last_q) begin
      next_wave = bp_wave + 5'd1;
      next_item = following_first_item;
    end else begin
      next_wave = bp_wave;
      next_item = bp_item + 3'd1;
    end
  end

  logic       next_measure;
  logic [2:0] next_last_item;
  logic [2:0] next_column;
  logic       next_handover_valid;
  logic [1:0] next_register;
  logic [2:0] next_ctx;
  addr_t      next_a;
  addr_t      next_b;

  kfp_seq_pair u_next (
    .wave           (next_wave),
    .item           (next_item),
    .measure        (next_measure),
    .first_item     (),
    .last_item      (next_last_item),
    .column         (next_column),
    .handover_valid (next_handover_valid),
    .handover       (),
    .start_row      ()
  );

  assign next_register = next_item[1:0];
  assign next_ctx      = {next_wave[0], next_register};

  always_comb begin
    if (next_measure) begin
      next_a = (next_column == next_item) ? A_SIGMA : (A_PIVOT + {5'd0, next_register});
      next_b = factor(next_item, next_column);
    end else begin
      next_a = A_DIAG + {4'd0, next_column};
      next_b = (next_column == next_item) ? A_QNOISE : row_entry(next_register, next_column);
    end
  end

  assign bp_issue = busy && bp_active && scale_gate
                 && (!bp_first || (bp_wait == 4'd0))
                 && !is_pending(pending, bp_a_q)
                 && !is_pending(pending, bp_b_q);

  assign bp_src_a = bp_a_q;
  assign bp_src_b = bp_b_q;
  assign bp_tag   = bp_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_active     <= 1'b0;
      bp_first      <= 1'b1;
      bp_wave       <= 5'd0;
      bp_item       <= 3'd0;
      bp_a_q        <= A_NONE;
      bp_b_q        <= A_NONE;
      bp_ctx_q      <= 3'd0;
      bp_handover_q <= 1'b0;
      bp_last_q     <= 1'b0;
      bp_tag_q      <= 8'd0;
    end else if (start || bp_issue) begin
      bp_active     <= start || !(bp_last_q && (bp_wave == LAST_WAVE));
      bp_first      <= start || bp_last_q;
      bp_wave       <= next_wave;
      bp_item       <= next_item;
      bp_a_q        <= next_a;
      bp_b_q        <= next_b;
      bp_ctx_q      <= next_ctx;
      bp_handover_q <= next_handover_valid;
      bp_last_q     <= (next_item == next_last_item);
      bp_tag_q      <= {next_measure, next_column, 1'b0, next_ctx};
    end
  end

  // ---------------------------------------------------------------------------
  // Hazard state
  // ---------------------------------------------------------------------------

  always_comb begin
    pending_set   = '0;
    pending_clear = '0;
    if (rot_issue) begin
      pending_set = mark(head.dst_p) | mark(head.dst_q);
    end
    if (rot_retire) begin
      pending_clear = mark(rot_line_dst_p[RP_STAGES - 1]) | mark(rot_line_dst_q[RP_STAGES - 1]);
    end
  end

  logic [3:0] wait_add;
  logic [3:0] wait_sub;

  assign wait_add = bp_issue ? (4'd1 + {3'd0, bp_handover_q}) : 4'd0;
  assign wait_sub = {3'd0, rot_retire_handover} + {3'd0, bp_retire};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending    <= '0;
      bp_wait    <= 4'd0;
      fold_count <= 2'd0;
      scale_gate <= 1'b0;
      ctx_valid  <= 8'd0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
      bp_wait <= bp_wait + wait_add - wait_sub;
      if (rot_issue) begin
        fold_count <= 2'(FOLD - 1);
      end else if (fold_count != 2'd0) begin
        fold_count <= fold_count - 2'd1;
      end
      if (rot_issue && (head.op == OP_SCALE) && (head.tag[4:0] == 5'd3)) begin
        scale_gate <= 1'b1;
      end
      if (bp_retire) begin
        ctx_valid[bp_line_ctx[BP_STAGES - 1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bp_retire) begin
      ctx_wave[bp_line_ctx[BP_STAGES - 1]] <= bp_line_wave[BP_STAGES - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int k = 0; k < RP_STAGES; k++) begin
        rot_line_valid[k] <= 1'b0;
      end
      for (int k = 0; k < BP_STAGES; k++) begin
        bp_line_valid[k] <= 1'b0;
      end
    end else begin
      rot_line_valid[0] <= rot_issue;
      for (int k = 1; k < RP_STAGES; k++) begin
        rot_line_valid[k] <= rot_line_valid[k - 1];
      end
      bp_line_valid[0] <= bp_issue;
      for (int k = 1; k < BP_STAGES; k++) begin
        bp_line_valid[k] <= bp_line_valid[k - 1];
      end
    end
  end

  // Payloads need no reset, their valid bits guard them
  always_ff @(posedge clk) begin
    rot_line_dst_p[0]    <= head.dst_p;
    rot_line_dst_q[0]    <= head.dst_q;
    rot_line_handover[0] <= head.handover;
    for (int k = 1; k < RP_STAGES; k++) begin
      rot_line_dst_p[k]    <= rot_line_dst_p[k - 1];
      rot_line_dst_q[k]    <= rot_line_dst_q[k - 1];
      rot_line_handover[k] <= rot_line_handover[k - 1];
    end
    bp_line_ctx[0]  <= bp_ctx_q;
    bp_line_wave[0] <= bp_wave;
    for (int k = 1; k < BP_STAGES; k++) begin
      bp_line_ctx[k]  <= bp_line_ctx[k - 1];
      bp_line_wave[k] <= bp_line_wave[k - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  logic finished;

  assign finished = busy && !run_done && gen_done && (count == 3'd0) && !bp_active && lines_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      run_done <= 1'b0;
      slot     <= 1'b0;
    end else begin
      run_done <= finished;
      if (start) begin
        busy <= 1'b1;
        slot <= run_slot;
      end else if (run_done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
