// ---------------------------------------------------------------------------
// kfp_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

module kfp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Sizes and codes
  // -------------------------------------------------------------------------
  localparam int STIM_DEPTH    = 8192;
  localparam int EXPECT_DEPTH  = 12288;
  localparam int MAX_PACKETS   = 512;
  localparam int MAX_PHASES    = 16;
  localparam int PACKET_BEATS  = 32;
  localparam int MAX_ERRORS    = 20;
  localparam int QUIET_CYCLES  = 500;
  localparam int RESET_GRACE   = 4;
  localparam int ACK_BOUND     = 20;
  localparam int EDGE_CLEAR_PS = 150;

  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ  = 8'h02;
  localparam logic [7:0] OP_SRS_BEAT  = 8'h03;
  localparam logic [7:0] OP_WAIT      = 8'h04;
  localparam logic [7:0] OP_WAIT_OUT  = 8'h05;
  localparam logic [7:0] OP_REG_WAIT  = 8'h06;
  localparam logic [7:0] OP_RESET     = 8'h07;
  localparam logic [7:0] OP_READ_ANY  = 8'h08;
  localparam logic [7:0] OP_HOLD_OUT  = 8'h09;
  localparam logic [7:0] OP_CUT_RESET = 8'h0A;

  localparam logic [7:0] TAG_PACKET   = 8'hE1;
  localparam logic [7:0] TAG_END      = 8'hEF;

  localparam logic [15:0] ADDR_CONFIG = 16'h0001;

  // -------------------------------------------------------------------------
  // Ports of the design
  // -------------------------------------------------------------------------
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;

  logic         srs_tvalid;
  logic         srs_tready;
  logic [63:0]  srs_tdata;
  logic [7:0]   srs_tuser;
  logic         srs_tlast;

  logic         pred_tvalid;
  logic         pred_tready;
  logic [127:0] pred_tdata;
  logic [8:0]   pred_tuser;
  logic         pred_tlast;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  kfp_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .srs_tvalid  (srs_tvalid),
    .srs_tready  (srs_tready),
    .srs_tdata   (srs_tdata),
    .srs_tuser   (srs_tuser),
    .srs_tlast   (srs_tlast),
    .pred_tvalid (pred_tvalid),
    .pred_tready (pred_tready),
    .pred_tdata  (pred_tdata),
    .pred_tuser  (pred_tuser),
    .pred_tlast  (pred_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Run options
  // -------------------------------------------------------------------------
  string       test_name;
  int          seed;
  real         period_ns;
  longint      watchdog_cycles;
  bit          srs_gaps;
  int          stall_level;
  bit          reg_gaps;
  bit          capture_mode;

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 0.943;

    // The prior run raises some accesses on the first clk_reg edge after a packet, so it has no gaps.
    srs_gaps        = (test_name == "backpressure");
    reg_gaps        = (test_name != "workload" && test_name != "prior");
    capture_mode    = (test_name == "capture");
    stall_level     = 0;
    watchdog_cycles = 400000;
    if (test_name == "backpressure") stall_level = 1;
    if (test_name == "inflight")     stall_level = 2;
    if (test_name == "workload")     watchdog_cycles = 600000;
  end

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  // The core clock is split into whole picoseconds so that its period is exact.
  longint      core_period_ps;
  longint      core_high_ps;

  initial begin
    clk_core = 1'b0;
    #1ps;
    core_period_ps = longint'(period_ns * 1000.0);
    core_high_ps   = core_period_ps / 2;
    forever begin
      #((core_period_ps - core_high_ps) * 1ps) clk_core = 1'b1;
      #(core_high_ps * 1ps) clk_core = 1'b0;
    end
  end

  // The register clock starts 300 ps late to keep its edges off the core edges at start.
  initial begin
    clk_reg = 1'b0;
    #300ps;
    forever begin
      #4ns clk_reg = 1'b1;
      #4ns clk_reg = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Common state
  // -------------------------------------------------------------------------
  int          errors;
  longint      cycle;
  bit          started;
  bit          core_in_reset;
  int          core_reset_edges;
  bit          reg_in_reset;
  int          reg_reset_edges;
  longint      reg_edge;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %t, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(posedge clk_reg) reg_edge <= reg_edge + 1;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (started && cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %0d clk_core cycles without finishing", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  logic [127:0] stim_mem   [0:STIM_DEPTH-1];
  logic [127:0] expect_mem [0:EXPECT_DEPTH-1];

  int          packet_count;
  int          packet_line  [0:MAX_PACKETS-1];
  int          packet_phase [0:MAX_PACKETS-1];
  int          packet_next  [0:MAX_PACKETS-1];
  int          track_first  [0:255];
  int          track_head   [0:255];
  int          phase_expected [0:MAX_PHASES-1];

  task automatic load_vectors();
    string       stim_path;
    string       expect_path;
    int          line;
    int          track_last [0:255];
    logic [127:0] word;

    stim_path   = $sformatf("tests/cases/%0s/stim.hex", test_name);
    expect_path = $sformatf("tests/cases/%0s/expect.hex", test_name);
    for (int i = 0; i < STIM_DEPTH; i++) stim_mem[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '1;
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);

    // END inside the file
    line = 0;
    while (line < STIM_DEPTH && stim_mem[line][127:120] !== OP_END) begin
      if ($isunknown(stim_mem[line]) || stim_mem[line][127:120] > OP_CUT_RESET) begin
        fail($sformatf("%s line %0d: no operation %h", stim_path, line, stim_mem[line]));
        line = STIM_DEPTH;
      end
      line++;
    end
    if (line >= STIM_DEPTH) fail($sformatf("%s: no END operation", stim_path));

    // Packet table, linked by track
    for (int t = 0; t < 256; t++) begin
      track_first[t] = -1;
      track_last[t]  = -1;
    end
    for (int p = 0; p < MAX_PHASES; p++) phase_expected[p] = 0;
    packet_count = 0;
    line = 0;
    forever begin
      if (line >= EXPECT_DEPTH) begin
        fail($sformatf("%s: no end line", expect_path));
        break;
      end
      word = expect_mem[line];
      if (word[127:120] === TAG_END) break;
      if (word[127:120] !== TAG_PACKET || $isunknown(word) || int'(word[71:64]) >= MAX_PHASES
          || packet_count >= MAX_PACKETS || line + PACKET_BEATS >= EXPECT_DEPTH) begin
        fail($sformatf("%s line %0d: no packet header %h", expect_path, line, word));
        break;
      end
      packet_line[packet_count]  = line;
      packet_phase[packet_count] = int'(word[71:64]);
      packet_next[packet_count]  = -1;
      if (track_last[word[7:0]] < 0) track_first[word[7:0]] = packet_count;
      else packet_next[track_last[word[7:0]]] = packet_count;
      track_last[word[7:0]] = packet_count;
      phase_expected[int'(word[71:64])]++;
      packet_count++;
      line += PACKET_BEATS + 1;
    end
    $display("vectors: %s, %0d packets expected", test_name, packet_count);
  endtask

  // -------------------------------------------------------------------------
  // Prediction stream monitor
  // -------------------------------------------------------------------------
  int          phase;
  int          phase_received;
  int          total_received;
  int          dropped_expected;
  int          receive_beat;
  int          receive_track;
  int          receive_packet;
  longint      first_srs_cycle;
  longint      last_pred_cycle;
  realtime     first_srs_time;
  realtime     last_pred_time;
  longint      last_srs_cycle [0:255];
  longint      worst_latency;
  logic [31:0] stall_state;
  int          stall_left;
  bit          output_held;
  bit          odd_beat;
  bit          pair_started;
  bit          held_valid;
  logic [138:0] held_beat;

  // Each track's next expectation is its first packet of the current phase.
  task automatic point_heads();
    int p;

    for (int t = 0; t < 256; t++) begin
      p = track_first[t];
      while (p >= 0 && packet_phase[p] < phase) p = packet_next[p];
      track_head[t] = (p >= 0 && packet_phase[p] == phase) ? p : -1;
    end
  endtask

  // A core reset may swallow packets of the old phase, so their expectations are dropped.
  task automatic start_phase();
    if (phase_expected[phase] != phase_received)
      $display("phase %0d: %0d of %0d expected packets dropped by the reset", phase,
               phase_expected[phase] - phase_received, phase_expected[phase]);
    dropped_expected += phase_expected[phase] - phase_received;
    phase          = phase + 1;
    phase_received = 0;
    receive_beat   = 0;
    point_heads();
  endtask

  always @(posedge clk_core) begin
    if (started && !core_in_reset && $isunknown({srs_tready, pred_tvalid}))
      fail($sformatf("unknown control output: srs_tready %b pred_tvalid %b", srs_tready, pred_tvalid));

    // The reset reaches the port registers through its synchroniser and the registered distribution,
    // so the check starts at the fourth edge after the pin falls.
    if (core_in_reset) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= RESET_GRACE && (srs_tready !== 1'b0 || pred_tvalid !== 1'b0))
        fail($sformatf("core in reset: srs_tready %b pred_tvalid %b", srs_tready, pred_tvalid));
    end else begin
      core_reset_edges <= 0;
    end

    // A stalled beat must stay valid and unchanged until it is taken.
    if (started && !core_in_reset && held_valid && {pred_tvalid, pred_tdata, pred_tuser, pred_tlast} !== held_beat)
      fail($sformatf("stalled beat changed: tvalid %b tuser %h tdata %h", pred_tvalid, pred_tuser, pred_tdata));
    held_valid <= !core_in_reset && pred_tvalid === 1'b1 && pred_tready !== 1'b1;
    held_beat  <= {pred_tvalid, pred_tdata, pred_tuser, pred_tlast};

    if (started && !core_in_reset && pred_tvalid === 1'b1 && pred_tready === 1'b1) begin
      if (receive_beat == 0) begin
        receive_track  = int'(pred_tuser[7:0]);
        receive_packet = $isunknown(pred_tuser) ? -1 : track_head[receive_track];
        if (receive_packet < 0)
          fail($sformatf("packet for track %0d (tuser %h) with no expectation left", receive_track, pred_tuser));
      end

      if (pred_tuser !== {receive_beat >= 16, 8'(receive_track)})
        fail($sformatf("track %0d beat %0d: tuser %h", receive_track, receive_beat, pred_tuser));
      if (pred_tlast !== (receive_beat == PACKET_BEATS - 1))
        fail($sformatf("track %0d beat %0d: tlast %b", receive_track, receive_beat, pred_tlast));
      if (receive_packet >= 0) begin
        if (pred_tdata !== expect_mem[packet_line[receive_packet] + 1 + receive_beat])
          fail($sformatf("track %0d packet %0d beat %0d: data %h, expected %h", receive_track,
                         expect_mem[packet_line[receive_packet]][47:32], receive_beat, pred_tdata,
                         expect_mem[packet_line[receive_packet] + 1 + receive_beat]));
      end

      if (receive_beat == PACKET_BEATS - 1) begin
        receive_beat    = 0;
        last_pred_cycle = cycle + 1;
        last_pred_time  = $realtime;
        if (cycle + 1 - last_srs_cycle[receive_track] > worst_latency)
          worst_latency = cycle + 1 - last_srs_cycle[receive_track];
        if (receive_packet >= 0) begin
          track_head[receive_track] = (packet_next[receive_packet] >= 0
                                       && packet_phase[packet_next[receive_packet]] == phase)
                                      ? packet_next[receive_packet] : -1;
          phase_received++;
        end
        total_received++;
      end else begin
        receive_beat++;
      end
    end
  end

  // Output stalls: short random gaps, and in the heavier level long stalls that fill the output buffer. The
  // lighter level also stalls for long right after the first beat of a pair, so that the predictor's output
  // buffer, which holds two beats a word, waits halfway through one.
  always @(posedge clk_core) begin
    stall_state  = xorshift(stall_state);
    pair_started = pred_tvalid === 1'b1 && pred_tready === 1'b1 && !odd_beat;
    if (core_in_reset) odd_beat <= 1'b0;
    else if (pred_tvalid === 1'b1 && pred_tready === 1'b1) odd_beat <= !odd_beat;
    if (output_held) begin
      pred_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left  <= stall_left - 1;
      pred_tready <= 1'b0;
    end else if (stall_level == 0) begin
      pred_tready <= 1'b1;
    end else if (stall_level >= 2 && stall_state[15:6] == 0) begin
      stall_left  <= 200 + int'(stall_state[27:18]) * 2;
      pred_tready <= 1'b0;
    end else if (stall_level == 1 && pair_started && stall_state[12:9] == 0) begin
      stall_left  <= 100 + int'(stall_state[6:0]);
      pred_tready <= 1'b0;
    end else begin
      pred_tready <= stall_state[31:29] != 0;
    end
  end

  // -------------------------------------------------------------------------
  // Reset checks on the register port
  // -------------------------------------------------------------------------
  logic        reg_ack_last;

  always @(posedge clk_reg) begin
    reg_ack_last <= reg_ack;
    if (started && !reg_in_reset && $isunknown(reg_ack))
      fail("unknown reg_ack");
    if (reg_in_reset) begin
      reg_reset_edges <= reg_reset_edges + 1;
      if (reg_reset_edges >= 1 && reg_ack !== 1'b0)
        fail("register side in reset: reg_ack high");
    end else begin
      reg_reset_edges <= 0;
      if (started && reg_ack === 1'b1 && reg_ack_last === 1'b1)
        fail("reg_ack longer than one cycle");
      if (started && reg_ack === 1'b1 && reg_req !== 1'b1)
        fail("reg_ack without a request");
    end
  end

  // -------------------------------------------------------------------------
  // Register host
  // -------------------------------------------------------------------------
  bit          reg_busy;
  bit          reg_start;
  logic        host_we;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_mask;
  logic [31:0] host_expected;
  logic [31:0] host_other;
  bit          host_either;
  bit          host_timed;
  int          either_first;
  int          either_second;
  int          held_reads;
  bit          reg_interrupted;
  bit          reg_cut;
  bit          cut_pending;
  bit          reg_after_reset;
  realtime     core_release_time;
  longint      release_edge;
  longint      raise_edge;
  int          cut_accesses;
  int          cut_edges_min;
  int          cut_edges_max;
  int          timed_accesses;
  int          timed_edges_max;
  logic [31:0] reg_gap_state;
  logic [31:0] read_fill_state;
  int          reg_accesses;
  int          fold_read;

  task automatic reg_issue(input logic we, input logic [15:0] address, input logic [31:0] wdata,
                           input logic [31:0] mask, input logic [31:0] expected,
                           input bit either = 1'b0, input logic [31:0] other = 32'h0,
                           input bit timed = 1'b0);
    wait (!reg_busy);
    host_we       = we;
    host_address  = address;
    host_wdata    = wdata;
    host_mask     = mask;
    host_expected = expected;
    host_either   = either;
    host_other    = other;
    host_timed    = timed;
    reg_busy      = 1'b1;
    reg_start     = 1'b1;
  endtask

  // The bench drives every input on falling edges, so the design never samples a value that changes
  // on its own clock edge. A register reset abandons the access, as the host belongs to that domain.
  initial begin
    logic [31:0] rdata;
    bit          done;
    bit          aborted;
    int          edges;

    forever begin
      if (!reg_start) begin
        reg_req = 1'b0;
        wait (reg_start);
        @(negedge clk_reg);
      end
      if (reg_gaps && !reg_after_reset && !host_timed) begin
        reg_gap_state = xorshift(reg_gap_state);
        if (reg_gap_state[1:0] == 2'd0) begin
          reg_req = 1'b0;
          repeat (1 + int'(reg_gap_state[2])) @(negedge clk_reg);
        end
      end
      reg_start       = 1'b0;
      reg_after_reset = 1'b0;
      reg_req         = 1'b1;
      raise_edge      = reg_edge;
      reg_we    = host_we;
      reg_addr  = host_address;
      reg_wdata = host_wdata;

      // A read must ignore reg_wdata, so it carries random data, half the time with code 1 in [31:28].
      if (!host_we) begin
        read_fill_state = xorshift(read_fill_state);
        reg_wdata       = read_fill_state;
        if (read_fill_state[0]) reg_wdata[31:28] = 4'd1;
      end

      done    = 1'b0;
      aborted = 1'b0;
      while (!done && !aborted) begin
        @(negedge clk_reg or negedge rst_reg_n);
        if (!rst_reg_n) begin
          aborted = 1'b1;
        end else if (reg_ack === 1'b1) begin
          rdata = reg_rdata;
          done  = 1'b1;
        end
      end

      if (aborted) begin
        $display("access to %h abandoned by the register reset", host_address);
        reg_req         = 1'b0;
        reg_interrupted = 1'b0;
        reg_busy        = 1'b0;
        wait (rst_reg_n);
      end else begin
        reg_accesses++;
        if (reg_interrupted) begin
          reg_interrupted = 1'b0;
          $display("access to %h interrupted by the core reset: acknowledged %t after the release, rdata %h",
                   host_address, $realtime - core_release_time, rdata);
          if (reg_cut) begin
            reg_cut = 1'b0;
            edges   = int'(reg_edge - release_edge);
            $display("cut access to %h acknowledged at clk_reg edge %0d after the release", host_address, edges);
            cut_accesses++;
            if (cut_accesses == 1 || edges < cut_edges_min) cut_edges_min = edges;
            if (edges > cut_edges_max) cut_edges_max = edges;
          end
          if ($realtime < core_release_time)
            fail($sformatf("interrupted access to %h acknowledged before the core reset ended", host_address));
          if (rdata !== 32'h0)
            fail($sformatf("interrupted access to %h: reg_rdata %h, expected 0", host_address, rdata));
        end else if (host_either) begin
          // A record part read during its track's update is either the old or the new value.
          if (rdata === host_expected) either_first++;
          else if (rdata === host_other) either_second++;
          else fail($sformatf("read %h: %h, expected %h or %h", host_address, rdata, host_expected, host_other));
        end else if (!host_we && ((rdata & host_mask) !== (host_expected & host_mask))) begin
          fail($sformatf("read %h: %h, expected %h under mask %h", host_address, rdata, host_expected,
                         host_mask));
        end
        // Edges count from reg_req rising, so the edge that samples it is the first.
        if (host_timed) begin
          edges = int'(reg_edge - raise_edge);
          timed_accesses++;
          if (edges > timed_edges_max) timed_edges_max = edges;
          $display("access to %h acknowledged at clk_reg edge %0d after reg_req, rdata %h", host_address, edges,
                   rdata);
          if (edges > ACK_BOUND)
            fail($sformatf("access to %h acknowledged at clk_reg edge %0d after reg_req, bound %0d", host_address,
                           edges, ACK_BOUND));
        end
        if (!host_we && output_held) held_reads++;
        if (!host_we && host_address == ADDR_CONFIG) fold_read = int'(rdata[17:16]);
        reg_busy = 1'b0;

        // Hold the request through the acknowledge cycle; the next one may follow directly.
        @(negedge clk_reg);
      end
    end
  end

  // -------------------------------------------------------------------------
  // SRS driver
  // -------------------------------------------------------------------------
  logic [31:0] srs_gap_state;
  bit          first_srs_seen;
  realtime     core_edge_time;

  task automatic srs_beat(input logic [63:0] data, input logic [7:0] user, input logic last, input int gap);
    int extra;
    bit accepted;

    extra = 0;
    if (srs_gaps) begin
      srs_gap_state = xorshift(srs_gap_state);
      if (srs_gap_state[31:30] == 2'd0) extra = int'(srs_gap_state[3:0]);
    end
    if (core_edge_time != $realtime) @(negedge clk_core);
    if (gap + extra > 0) begin
      srs_tvalid = 1'b0;
      repeat (gap + extra) @(negedge clk_core);
    end
    srs_tvalid = 1'b1;
    srs_tdata  = data;
    srs_tuser  = user;
    srs_tlast  = last;

    // srs_tready is a register output, so its value between edges decides the coming edge.
    accepted = 1'b0;
    while (!accepted) begin
      #10ps;
      accepted = (srs_tready === 1'b1);
      @(negedge clk_core);
    end
    core_edge_time = $realtime;
    srs_tvalid     = 1'b0;
    if (!first_srs_seen) begin
      first_srs_seen  = 1'b1;
      first_srs_cycle = cycle;
      first_srs_time  = $realtime;
    end
    if (last) last_srs_cycle[user] = cycle;
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  // The pin is asserted off any clock edge and released 100 ps after an edge of its own clock, so the
  // access that follows is sampled on the first edge after the release.
  task automatic apply_reset(input logic [1:0] kind, input bit interrupt, input longint length_ps);
    #317ps;
    if (kind == 2'd1) begin
      if (interrupt && !reg_busy) fail("core reset marked as interrupting, but no access is outstanding");
      reg_interrupted = interrupt && reg_busy;
      rst_core_n        = 1'b0;
      core_in_reset     = 1'b1;
      core_release_time = 1.0e15;
      reg_after_reset   = 1'b1;
      start_phase();
      #(length_ps * 1ps);
      @(posedge clk_core);
      #100ps;
      rst_core_n        = 1'b1;
      core_in_reset     = 1'b0;
      core_release_time = $realtime;
    end else if (kind == 2'd2) begin
      if (interrupt && !reg_busy) $display("register reset: the access it was to interrupt has already ended");
      rst_reg_n       = 1'b0;
      reg_in_reset    = 1'b1;
      reg_after_reset = 1'b1;
      #(length_ps * 1ps);
      @(posedge clk_reg);
      #100ps;
      rst_reg_n    = 1'b1;
      reg_in_reset = 1'b0;
    end else begin
      fail($sformatf("reset kind %0d", kind));
    end
  endtask

  // Delay from now, 300 ps longer where it would end within EDGE_CLEAR_PS of a clk_core rising edge. The
  // time is copied before it is scaled, because Verilator scales $realtime in an expression as whole ns.
  function automatic longint clear_of_core(input longint delay_ps);
    realtime now;
    longint  at_ps;
    longint  phase_ps;

    now      = $realtime;
    at_ps    = longint'(now * 1000.0) + delay_ps;
    phase_ps = (at_ps - 1 - (core_period_ps - core_high_ps)) % core_period_ps;
    if (phase_ps < EDGE_CLEAR_PS || phase_ps > core_period_ps - EDGE_CLEAR_PS)
      return delay_ps + 2 * EDGE_CLEAR_PS;
    return delay_ps;
  endfunction

  // A core reset pulse between the clk_reg edges E0 and E1, and an access raised after E1, so that the
  // port samples it at E2. The register half sees the reset only at E3, so it takes the access and then
  // answers it as cut. Both ends of the pulse keep clear of the clk_core edges, so that no flop samples
  // the pin as it moves. The call returns at the assertion, so that the next packet is offered in the
  // reset.
  task automatic cut_reset(input longint delay_ps, input longint pulse_ps, input logic we,
                           input logic [15:0] address, input logic [31:0] wdata);
    realtime edge_time;
    realtime asserted_time;
    longint  asserted_edge;

    wait (!reg_busy);
    cut_pending = 1'b1;
    @(posedge clk_reg);
    edge_time = $realtime;
    #(clear_of_core(delay_ps) * 1ps);
    asserted_time     = $realtime;
    asserted_edge     = reg_edge;
    rst_core_n        = 1'b0;
    core_in_reset     = 1'b1;
    core_release_time = 1.0e15;
    reg_after_reset   = 1'b1;
    start_phase();
    fork
      begin
        #(clear_of_core(pulse_ps) * 1ps);
        rst_core_n        = 1'b1;
        core_in_reset     = 1'b0;
        core_release_time = $realtime;
        release_edge      = reg_edge;
        $display("short core reset: asserted %t after a clk_reg edge, released %t later", asserted_time - edge_time,
                 $realtime - asserted_time);
        if (release_edge != asserted_edge) fail("short core reset released after the next clk_reg edge");
        @(posedge clk_reg);
        reg_interrupted = 1'b1;
        reg_cut         = 1'b1;
        reg_issue(we, address, wdata, 32'h0, 32'h0);
        cut_pending = 1'b0;
      end
    join_none
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  initial begin
    logic [127:0] op;
    int           pc;
    bit           running;

    errors            = 0;
    cycle             = 0;
    started           = 1'b0;
    core_in_reset     = 1'b1;
    reg_in_reset      = 1'b1;
    core_reset_edges  = 0;
    reg_reset_edges   = 0;
    phase             = 0;
    phase_received    = 0;
    total_received    = 0;
    dropped_expected  = 0;
    receive_beat      = 0;
    receive_track     = 0;
    receive_packet    = -1;
    first_srs_seen    = 1'b0;
    first_srs_cycle   = 0;
    last_pred_cycle   = 0;
    first_srs_time    = 0.0;
    last_pred_time    = 0.0;
    worst_latency     = 0;
    stall_left        = 0;
    reg_busy          = 1'b0;
    reg_start         = 1'b0;
    reg_interrupted   = 1'b0;
    reg_cut           = 1'b0;
    cut_pending       = 1'b0;
    reg_after_reset   = 1'b0;
    core_release_time = 0.0;
    reg_edge          = 0;
    release_edge      = 0;
    raise_edge        = 0;
    cut_accesses      = 0;
    cut_edges_min     = 0;
    cut_edges_max     = 0;
    timed_accesses    = 0;
    timed_edges_max   = 0;
    reg_accesses      = 0;
    fold_read         = -1;
    output_held       = 1'b0;
    host_either       = 1'b0;
    host_timed        = 1'b0;
    either_first      = 0;
    either_second     = 0;
    held_reads        = 0;
    for (int t = 0; t < 256; t++) last_srs_cycle[t] = 0;

    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    srs_tvalid  = 1'b0;
    srs_tdata   = '0;
    srs_tuser   = '0;
    srs_tlast   = 1'b0;
    pred_tready = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    $timeformat(-9, 3, " ns", 0);
    core_edge_time = -1.0;
    #2ps;

    // Capture mode: test_mode high with scan_en low, so both resets act straight from their pins.
    test_mode = capture_mode;

    stall_state     = 32'h9E3779B9 ^ seed;
    srs_gap_state   = 32'h85EBCA6B ^ (seed * 7 + 1);
    reg_gap_state   = 32'hC2B2AE35 ^ (seed * 13 + 5);
    read_fill_state = 32'h27D4EB2F ^ (seed * 11 + 3);
    load_vectors();
    point_heads();

    // Power-on reset of both domains
    repeat (4) @(posedge clk_reg);
    #1.3ns;
    rst_reg_n    = 1'b1;
    reg_in_reset = 1'b0;
    #0.7ns;
    rst_core_n    = 1'b1;
    core_in_reset = 1'b0;
    repeat (2) @(posedge clk_reg);
    started = 1'b1;

    pc      = 0;
    running = 1'b1;
    while (running) begin
      op = stim_mem[pc];
      case (op[127:120])
        OP_END: begin
          running = 1'b0;
        end
        OP_REG_WRITE, OP_REG_READ: begin
          wait (!cut_pending);
          reg_issue(op[127:120] == OP_REG_WRITE, op[79:64], op[31:0], op[63:32], op[31:0], 1'b0, 32'h0, op[97]);
          if (!op[96]) wait (!reg_busy);
        end
        OP_SRS_BEAT: begin
          srs_beat(op[63:0], op[103:96], op[104], int'(op[119:108]));
        end
        OP_WAIT: begin
          if (op[64]) @(posedge clk_reg);
          if (core_edge_time != $realtime) @(negedge clk_core);
          repeat (int'(op[119:96])) @(negedge clk_core);
          core_edge_time = $realtime;
        end
        OP_WAIT_OUT: begin
          wait (phase_received >= int'(op[119:96]));
        end
        OP_READ_ANY: begin
          wait (!cut_pending);
          reg_issue(1'b0, op[79:64], 32'h0, 32'hFFFFFFFF, op[63:32], 1'b1, op[31:0]);
          if (!op[96]) wait (!reg_busy);
        end
        OP_HOLD_OUT: begin
          if (!op[96]) $display("output released at cycle %0d, after %0d register reads while held",
                                cycle, held_reads);
          output_held = op[96];
          held_reads  = 0;
        end
        OP_REG_WAIT: begin
          wait (!cut_pending);
          wait (!reg_busy);
          repeat (int'(op[119:96])) @(posedge clk_reg);
        end
        OP_RESET: begin
          apply_reset(op[97:96], op[98], longint'(op[95:64]));
        end
        OP_CUT_RESET: begin
          cut_reset(longint'(op[107:96]), longint'(op[119:108]), op[80], op[79:64], op[31:0]);
        end
        default: begin
          fail($sformatf("stimulus line %0d: no operation %h", pc, op));
          running = 1'b0;
        end
      endcase
      pc++;
    end

    // Drain and check totals
    wait (!cut_pending);
    wait (!reg_busy);
    wait (phase_received >= phase_expected[phase]);
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (phase_received != phase_expected[phase])
      fail($sformatf("phase %0d: %0d packets received, %0d expected", phase, phase_received,
                     phase_expected[phase]));
    if (receive_beat != 0) fail($sformatf("packet cut off after %0d beats", receive_beat));

    if (test_name == "latency") begin
      reg_issue(1'b0, ADDR_CONFIG, 32'h0, 32'h0, 32'h0);
      wait (!reg_busy);
      $display("FIGURE track_latency_cycles %0d", worst_latency);
      $display("FIGURE fold %0d", fold_read);
    end
    // The window figures let the power analysis leave out the register setup.
    if (test_name == "workload") begin
      $display("FIGURE symbol_cycles %0d", last_pred_cycle - first_srs_cycle);
      $display("FIGURE symbol_start_ns %0d", longint'(first_srs_time));
      $display("FIGURE symbol_end_ns %0d", longint'(last_pred_time));
    end

    if (cut_accesses > 0) begin
      $display("cut accesses: %0d, acknowledged at clk_reg edge %0d to %0d after the release",
               cut_accesses, cut_edges_min, cut_edges_max);
      $display("record parts after a cut access: %0d as if not executed, %0d as if executed",
               either_first, either_second);
    end else if (either_first + either_second > 0) begin
      $display("record reads during updates: %0d matched the record before, %0d the record after",
               either_first, either_second);
    end
    if (timed_accesses > 0)
      $display("timed accesses: %0d, acknowledged at clk_reg edge %0d after reg_req at the latest",
               timed_accesses, timed_edges_max);
    $display("summary: %0d packets checked, %0d expected packets dropped by resets, %0d register accesses, %0d clk_core cycles",
             total_received, dropped_expected, reg_accesses, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
