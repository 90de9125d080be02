// ---------------------------------------------------------------------------
// tb_kfp_array.sv : array bench against the sequential track model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_kfp_array;

  localparam int CASE_WORDS = 23;
  localparam int MAX_CASES  = 256;
  localparam int TIMEOUT    = 20000;

  logic         clk;
  logic         rst_n;
  logic         wr_en;
  logic         wr_slot;
  logic [3:0]   wr_word;
  logic [127:0] wr_data;
  logic         par_en;
  logic         par_slot;
  logic [27:0]  par_data;
  logic         rd_slot;
  logic [3:0]   rd_word;
  logic [127:0] rd_data;
  logic         run_start;
  logic         run_slot;
  logic         run_busy;
  logic         run_done;

  kfp_array u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_slot   (wr_slot),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .par_en    (par_en),
    .par_slot  (par_slot),
    .par_data  (par_data),
    .rd_slot   (rd_slot),
    .rd_word   (rd_word),
    .rd_data   (rd_data),
    .run_start (run_start),
    .run_slot  (run_slot),
    .run_busy  (run_busy),
    .run_done  (run_done)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic [127:0] vectors [CASE_WORDS * MAX_CASES];
  string        vector_file;
  int           cases;
  int           expected_cycles;
  int           errors;

  // ---------------------------------------------------------------------------
  // Slot load, as the scheduler does it: one word a cycle, then parameters
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, clear of the sampling edge
  task automatic load_slot(input int index, input logic slot);
    for (int w = 0; w < 12; w++) begin
      wr_en   = 1'b1;
      wr_slot = slot;
      wr_word = 4'(w);
      wr_data = vectors[CASE_WORDS * index + 1 + w];
      @(negedge clk);
    end
    wr_en    = 1'b0;
    par_en   = 1'b1;
    par_slot = slot;
    par_data = vectors[CASE_WORDS * index][27:0];
    @(negedge clk);
    par_en = 1'b0;
  endtask

  task automatic check_slot(input int index, input logic slot);
    logic [127:0] expected;
    rd_slot = slot;
    for (int w = 0; w < 10; w++) begin
      rd_word = 4'(w);
      #0.1;
      expected = vectors[CASE_WORDS * index + 13 + w];
      if (rd_data !== expected) begin
        $display("case %0d word %0d: got %032x expected %032x", index, w, rd_data, expected);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run one case and measure run_start to run_done
  // ---------------------------------------------------------------------------

  task automatic run_case(input int index, input logic slot);
    int cycles;
    run_start = 1'b1;
    run_slot  = slot;
    @(negedge clk);
    run_start = 1'b0;
    cycles    = 1;
    fork
      begin
        // the other slot is loaded while this one runs
        if (index + 1 < cases) begin
          load_slot(index + 1, !slot);
        end
      end
      begin
        // sampled on the falling edge; cycle 0 is the run_start cycle
        while (!run_done) begin
          @(negedge clk);
          cycles++;
          if (cycles > TIMEOUT) begin
            $fatal(1, "case %0d: no run_done after %0d cycles", index, TIMEOUT);
          end
        end
      end
    join
    if (run_busy !== 1'b1) begin
      $display("case %0d: run_busy low in the run_done cycle", index);
      errors++;
    end
    if (cycles != expected_cycles) begin
      $display("case %0d: %0d cycles from run_start to run_done, model %0d", index, cycles, expected_cycles);
      errors++;
    end
    @(negedge clk);
    if (run_busy !== 1'b0 || run_done !== 1'b0) begin
      $display("case %0d: run_busy or run_done still high after run_done", index);
      errors++;
    end
    check_slot(index, slot);
  endtask

  // ---------------------------------------------------------------------------
  // Issue trace, in the format of the schedule model's --trace
  // ---------------------------------------------------------------------------

  int   trace_cycle;
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(negedge clk) begin
    trace_cycle++;
    if (!run_busy) begin
      trace_cycle = 0;
    end
    if (trace && u_dut.u_sequencer.rot_issue) begin
      $display("T %0d rot %0d", trace_cycle, u_dut.u_sequencer.rot_tag);
    end
    if (trace && u_dut.u_sequencer.bp_issue) begin
      $display("T %0d bp %0d %0d", trace_cycle, u_dut.u_sequencer.bp_wave, u_dut.u_sequencer.bp_item);
    end
    if (trace && u_dut.rot_in_valid) begin
      $display("RI %0d %0d %08x %08x %04x %08x %05x %02x", trace_cycle, u_dut.rot_in_op, u_dut.rot_in_p,
               u_dut.rot_in_q, u_dut.rot_in_c, u_dut.rot_in_s, u_dut.rot_in_inv, u_dut.rot_in_tag);
    end
    if (trace && u_dut.rot_out_valid) begin
      $display("RO %0d %08x %08x %02x", trace_cycle, u_dut.rot_out_p, u_dut.rot_out_q, u_dut.rot_out_tag);
    end
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  initial begin
    errors    = 0;
    rst_n     = 1'b0;
    wr_en     = 1'b0;
    wr_slot   = 1'b0;
    wr_word   = 4'd0;
    wr_data   = '0;
    par_en    = 1'b0;
    par_slot  = 1'b0;
    par_data  = '0;
    rd_slot   = 1'b0;
    rd_word   = 4'd0;
    run_start = 1'b0;
    run_slot  = 1'b0;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases= count");
    end
    if (!$value$plusargs("cycles=%d", expected_cycles)) begin
      $fatal(1, "no +cycles= count from the schedule model");
    end
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "case count %0d out of range", cases);
    end
    $readmemh(vector_file, vectors);

    repeat (4) @(negedge clk);
    if (run_busy !== 1'b0 || run_done !== 1'b0) begin
      $display("run_busy or run_done unknown or high in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    load_slot(0, 1'b0);
    for (int index = 0; index < cases; index++) begin
      run_case(index, 1'(index % 2));
    end

    if (errors == 0) begin
      $display("PASS %0d cases, %0d cycles each", cases, expected_cycles);
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "array bench failed");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Processor latencies
  // ---------------------------------------------------------------------------
  // The sequencer times its hazards and barriers by the package latencies, so
  // a processor that answers at any other time would corrupt the update. The
  // bench applies reset once, at the start, so no window spans a reset.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(u_dut.bp_in_valid, kfp_pkg::BP_LATENCY) |-> u_dut.bp_out_valid
      && (u_dut.bp_out_tag == $past(u_dut.bp_in_tag, kfp_pkg::BP_LATENCY)));

  assert property (@(posedge clk) disable iff (!rst_n)
    u_dut.bp_out_valid |-> $past(u_dut.bp_in_valid, kfp_pkg::BP_LATENCY));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(u_dut.rot_in_valid, kfp_pkg::RP_LATENCY) |-> u_dut.rot_out_valid
      && (u_dut.rot_out_tag == $past(u_dut.rot_in_tag, kfp_pkg::RP_LATENCY)));

  assert property (@(posedge clk) disable iff (!rst_n)
    u_dut.rot_out_valid |-> $past(u_dut.rot_in_valid, kfp_pkg::RP_LATENCY));

endmodule
