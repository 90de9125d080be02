// ---------------------------------------------------------------------------
// tb_reg_crossing.sv : register port crossing bench with reset injection
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_reg_crossing;

  localparam int CORE_HALF_LOW  = 471;
  localparam int CORE_HALF_HIGH = 472;
  localparam int REG_HALF       = 4000;
  localparam int TIMEOUT_PS     = 60_000_000;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;
  int    seed       = 1;
  int    errors     = 0;
  string test_case  = "random";

  // +core_period runs the core slower than the register clock, where a
  // stale acknowledge lasts long enough to meet the next access.
  int core_low  = CORE_HALF_LOW;
  int core_high = CORE_HALF_HIGH;

  initial begin
    int period;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", test_case));
    void'($urandom(seed));
    if ($value$plusargs("core_period=%d", period)) begin
      core_low  = period / 2;
      core_high = period - period / 2;
    end
    #($urandom_range(core_low + core_high - 1));
    forever begin
      #(core_low) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #REG_HALF clk_reg = ~clk_reg;
    end
  end

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic             core_rst_sync_n;
  logic             reg_rst_sync_n;
  logic             core_rst_reg_n;
  logic             reg_rst_core_n;
  logic             reg_rst_loop_n;
  logic             core_rst_back_n;
  logic [3:0]       tile_rst_n;
  logic             pred_rst_n;
  logic             reg_req;
  logic             reg_we;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [2:0]       symbols_per_slot;
  logic [4:0]       cfg_req;
  logic [4:0]       cfg_we;
  logic [4:0][15:0] cfg_addr;
  logic [4:0][31:0] cfg_wdata;
  logic [4:0]       cfg_ack;
  logic [4:0][31:0] cfg_rdata;
  logic [4:0]       part_rst_n;

  kfp_top_reset u_reset (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (1'b0),
    .core_rst_n      (core_rst_sync_n),
    .reg_rst_n       (reg_rst_sync_n),
    .core_rst_reg_n  (core_rst_reg_n),
    .reg_rst_core_n  (reg_rst_core_n),
    .reg_rst_loop_n  (reg_rst_loop_n),
    .core_rst_back_n (core_rst_back_n),
    .tile_rst_n      (tile_rst_n),
    .pred_rst_n      (pred_rst_n)
  );

  kfp_top_reg u_reg (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .core_rst_n       (core_rst_sync_n),
    .reg_rst_n        (reg_rst_sync_n),
    .core_rst_reg_n   (core_rst_reg_n),
    .reg_rst_core_n   (reg_rst_core_n),
    .reg_rst_loop_n   (reg_rst_loop_n),
    .core_rst_back_n  (core_rst_back_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .drop_pulse       (1'b0),
    .drop_count       (16'h1234),
    .symbols_per_slot (symbols_per_slot),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // -------------------------------------------------------------------------
  // Partition models
  // -------------------------------------------------------------------------

  int          delay_max    = 3;
  int          long_percent = 0;
  logic [4:0]  exec_valid;
  logic [4:0]  exec_we;
  logic [31:0] exec_wdata [5];
  logic [31:0] exec_rdata [5];
  int          responder_errors [5];

  assign part_rst_n = {pred_rst_n, tile_rst_n};

  for (genvar p = 0; p < 5; p++) begin : gen_part
    tb_cfg_responder #(.INDEX(p)) u_part (
      .clk          (clk_core),
      .rst_n        (part_rst_n[p]),
      .cfg_req      (cfg_req[p]),
      .cfg_we       (cfg_we[p]),
      .cfg_addr     (cfg_addr[p]),
      .cfg_wdata    (cfg_wdata[p]),
      .cfg_ack      (cfg_ack[p]),
      .cfg_rdata    (cfg_rdata[p]),
      .delay_max    (delay_max),
      .long_percent (long_percent),
      .exec_valid   (exec_valid[p]),
      .exec_we      (exec_we[p]),
      .exec_wdata   (exec_wdata[p]),
      .exec_rdata   (exec_rdata[p]),
      .errors       (responder_errors[p])
    );
  end

  // -------------------------------------------------------------------------
  // Execution log
  // -------------------------------------------------------------------------

  // Every access carries its own number in the low 24 bits of its data.
  int          core_exec [int];
  int          part_exec [int];
  int          part_index [int];
  logic [31:0] part_rdata [int];

  always @(posedge clk_core) begin
    if (u_reg.u_reg_core.take && u_reg.u_reg_core.rst_n) begin
      core_exec[int'(u_reg.xfer_wdata[23:0])] += 1;
    end
    for (int p = 0; p < 5; p++) begin
      if (exec_valid[p]) begin
        part_exec[int'(exec_wdata[p][23:0])] += 1;
        part_index[int'(exec_wdata[p][23:0])] = p;
        part_rdata[int'(exec_wdata[p][23:0])] = exec_rdata[p];
      end
    end
  end

  // one cfg request at a time
  always @(posedge clk_core) begin
    if ($countones(cfg_req) > 1) begin
      $display("ERROR %0t: %b configuration requests at once", $time, cfg_req);
      errors += 1;
    end
  end

  // -------------------------------------------------------------------------
  // Reset history
  // -------------------------------------------------------------------------

  int  core_epoch = 0;
  time core_end   = 0;
  time reg_end    = 0;
  bit  core_seen  = 1'b0;

  always @(negedge rst_core_n) core_epoch += 1;
  always @(posedge rst_core_n) core_end = $time;
  always @(posedge rst_reg_n) reg_end = $time;

  // Expected STATUS[0]: set by any core reset, cleared by a register reset
  // and by a STATUS read that completes. A core reset that ends within three
  // register cycles of a register reset leaves it open.
  bit seen_unknown = 1'b0;

  always @(negedge rst_core_n) core_seen = 1'b1;
  always @(posedge rst_reg_n) begin
    core_seen    = !rst_core_n;
    seen_unknown = rst_core_n && (core_end + 24000 > $time);
  end

  // -------------------------------------------------------------------------
  // Host
  // -------------------------------------------------------------------------

  typedef struct {
    int          id;
    logic        we;
    logic [15:0] addr;
    time         start;
    int          core_epoch;
  } access_t;

  bit          host_enable = 1'b0;
  bit          host_kick   = 1'b0;
  bit          directed    = 1'b0;
  logic        directed_we;
  logic [15:0] directed_addr;
  time         kick_time;
  logic [31:0] last_rdata;
  int          gap_percent = 20;
  int          next_id     = 1;
  bit          busy        = 1'b0;
  access_t     cur;
  int          issued      = 0;
  int          completed   = 0;
  int          hit_core    = 0;
  int          hit_reg     = 0;
  int          first_cycle = 0;
  int          local_min   = 1000;
  int          local_max   = 0;
  int          remote_min  = 1000;
  int          remote_max  = 0;
  int          status_checked = 0;
  bit          reg_rst_prev   = 1'b0;
  access_t     issued_log [int];
  logic [15:0] addr_pool [10] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0007,
                                  16'h1000, 16'h2000, 16'h3000, 16'h1100, 16'h8000};

  function automatic logic [15:0] pick_addr();
    int slot;
    logic [15:0] addr;
    slot = $urandom_range(9);
    addr = addr_pool[slot];
    if (slot == 5 || slot == 7) begin
      addr[7:0] = 8'($urandom_range(255));
    end else if (slot == 6) begin
      addr[8:0] = 9'($urandom_range(511));
    end
    return addr;
  endfunction

  function automatic bit is_remote(logic [15:0] addr);
    return (addr[15:8] == 8'h10) || (addr[15:9] == 7'h10) || (addr[15:8] == 8'h30);
  endfunction

  function automatic int target_of(logic [15:0] addr);
    return (addr[15:12] == 4'h2) ? 4 : int'(addr[1:0]);
  endfunction

  task automatic start_access();
    cur.id         = next_id;
    cur.addr       = directed ? directed_addr : pick_addr();
    cur.we         = directed ? directed_we : 1'($urandom_range(1));
    cur.start      = $time;
    cur.core_epoch = core_epoch;
    next_id       += 1;
    issued        += 1;
    issued_log[cur.id] = cur;
    busy          <= 1'b1;
    reg_req       <= 1'b1;
    reg_we        <= cur.we;
    reg_addr      <= cur.addr;
    reg_wdata     <= {8'hc0, 24'(cur.id)};
  endtask

  task automatic check_ack();
    bit   hit;
    bit   quiet;
    int   cycles;
    logic [31:0] expect_data;

    // An access that starts within three register cycles of the end of a
    // core reset counts as one that the reset met.
    hit    = (cur.core_epoch != core_epoch) || !rst_core_n || (cur.start <= core_end + 24000);
    quiet  = !hit && (cur.start > reg_end + 24000);
    cycles = int'(($time - cur.start) / 8000);
    completed += 1;
    if (hit) begin
      hit_core += 1;
    end

    if (core_exec.exists(cur.id) && core_exec[cur.id] > 1) begin
      $display("ERROR %0t: access %0d executed %0d times before its acknowledge", $time, cur.id, core_exec[cur.id]);
      errors += 1;
    end
    if (!hit && !core_exec.exists(cur.id)) begin
      $display("ERROR %0t: access %0d acknowledged but never taken", $time, cur.id);
      errors += 1;
    end

    if (is_remote(cur.addr)) begin
      if (!hit && !part_exec.exists(cur.id)) begin
        $display("ERROR %0t: access %0d to %h acknowledged but never executed", $time, cur.id, cur.addr);
        errors += 1;
      end else if (part_exec.exists(cur.id) && part_index[cur.id] != target_of(cur.addr)) begin
        $display("ERROR %0t: access %0d to %h went to partition %0d", $time, cur.id, cur.addr, part_index[cur.id]);
        errors += 1;
      end
      if (!hit && !cur.we && part_exec.exists(cur.id) && reg_rdata != part_rdata[cur.id]) begin
        $display("ERROR %0t: read %0d of %h returned %h, partition gave %h", $time, cur.id, cur.addr, reg_rdata, part_rdata[cur.id]);
        errors += 1;
      end
      if (!hit) begin
        remote_min = (cycles < remote_min) ? cycles : remote_min;
        remote_max = (cycles > remote_max) ? cycles : remote_max;
      end
    end else begin
      if (part_exec.exists(cur.id)) begin
        $display("ERROR %0t: access %0d to %h reached a partition", $time, cur.id, cur.addr);
        errors += 1;
      end
      if (!cur.we && !hit) begin
        case (cur.addr)
          16'h0000: expect_data = 32'h4b46_5001;
          16'h0001: expect_data = {14'd0, 2'(kfp_pkg::FOLD), 13'd0, reg_rdata[2:0]};
          16'h0002: expect_data = {31'd0, reg_rdata[0]};
          16'h0003: expect_data = 32'h0000_1234;
          default:  expect_data = 32'd0;
        endcase
        if (reg_rdata != expect_data) begin
          $display("ERROR %0t: read %0d of %h returned %h, expected %h", $time, cur.id, cur.addr, reg_rdata, expect_data);
          errors += 1;
        end
        if (cur.addr == 16'h0002 && quiet && !seen_unknown) begin
          status_checked += 1;
          if (reg_rdata[0] != core_seen) begin
            $display("ERROR %0t: STATUS[0] is %b, expected %b", $time, reg_rdata[0], core_seen);
            errors += 1;
          end
        end
      end
      if (!hit) begin
        local_min = (cycles < local_min) ? cycles : local_min;
        local_max = (cycles > local_max) ? cycles : local_max;
      end
    end

    if (cur.we && reg_rdata != 32'd0) begin
      $display("ERROR %0t: write %0d returned %h", $time, cur.id, reg_rdata);
      errors += 1;
    end
    if (hit && !cur.we && reg_rdata != 32'd0) begin
      if (is_remote(cur.addr) && !(part_exec.exists(cur.id) && reg_rdata == part_rdata[cur.id])) begin
        $display("ERROR %0t: interrupted read %0d returned %h", $time, cur.id, reg_rdata);
        errors += 1;
      end
    end
    // A STATUS read that a core reset met was either cut, which leaves
    // STATUS[0] set, or completed and cleared it.
    if (!cur.we && cur.addr == 16'h0002) begin
      if (hit) begin
        seen_unknown = 1'b1;
      end else begin
        core_seen    = 1'b0;
        seen_unknown = 1'b0;
      end
    end
    last_rdata = reg_rdata;
  endtask

  // The host shares the register reset, asynchronously, as a real host
  // would; a host that kept its request through the reset would have it
  // taken again as a new access.
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      if (busy) begin
        hit_reg += 1;
      end
      busy    <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      if (reg_ack) begin
        if (!busy) begin
          $display("ERROR %0t: acknowledge without an access", $time);
          errors += 1;
        end else begin
          check_ack();
          busy    <= 1'b0;
          reg_req <= 1'b0;
        end
      end
      if ((!busy || reg_ack) && (host_kick || (host_enable && $urandom_range(99) >= gap_percent))) begin
        if (host_kick) begin
          first_cycle += 1;
          kick_time = $time;
        end
        start_access();
      end
      if (busy && !reg_ack && ($time - cur.start) > TIMEOUT_PS) begin
        $display("ERROR %0t: access %0d to %h not acknowledged", $time, cur.id, cur.addr);
        errors += 1;
        $finish;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n && !reg_rst_prev && reg_ack) begin
      $display("ERROR %0t: acknowledge during register reset", $time);
      errors += 1;
    end
    reg_rst_prev <= rst_reg_n;
  end

  // -------------------------------------------------------------------------
  // Reset injection
  // -------------------------------------------------------------------------

  int core_widths [9] = '{150, 400, 943, 2100, 5000, 7900, 12000, 40000, 200000};
  int reg_widths  [6] = '{300, 2500, 8000, 17000, 60000, 150000};
  int core_pulses = 0;
  int reg_pulses  = 0;
  int short_core  = 0;

  // Kind 5 lands while the request is still inside the core's synchroniser.
  task automatic wait_for_trigger(int kind);
    fork
      begin
        case (kind)
          1: @(posedge u_reg.xfer_req);
          2: @(posedge u_reg.xfer_ack);
          3: @(posedge (|cfg_req));
          4: @(posedge (|cfg_ack));
          5: @(posedge u_reg.xfer_req);
          default: #($urandom_range(3000000));
        endcase
      end
      begin
        #5_000_000;
      end
    join_any
    disable fork;
    if (kind == 5) begin
      #($urandom_range(2500));
    end else begin
      #($urandom_range(9000));
    end
  endtask

  task automatic pulse_core(int width, bit kick);
    if (kick) begin
      host_enable = 1'b0;
    end
    rst_core_n = 1'b0;
    core_pulses += 1;
    if (width < 8000) begin
      short_core += 1;
    end
    #(width);
    rst_core_n = 1'b1;
    if (kick) begin
      @(posedge clk_reg);
      #1;
      host_enable = 1'b1;
    end
  endtask

  task automatic pulse_reg(int width, bit kick);
    rst_reg_n = 1'b0;
    reg_pulses += 1;
    #(width);
    rst_reg_n = 1'b1;
    if (kick) begin
      host_kick = 1'b1;
      @(posedge clk_reg);
      #1;
      host_kick = 1'b0;
    end
  endtask

  initial begin
    int kind;
    int phase;

    if (test_case != "random") begin
      run_directed();
    end

    // both resets, then plain traffic
    #100_000;
    rst_reg_n = 1'b1;
    #($urandom_range(20000));
    rst_core_n = 1'b1;
    host_enable = 1'b1;
    #4_000_000;

    // register reset: first cycle after it ends
    host_enable = 1'b0;
    #200_000;
    pulse_reg(17000, 1'b1);
    host_enable = 1'b1;
    #1_000_000;

    // core reset: first cycle after it ends
    host_enable = 1'b0;
    #200_000;
    rst_core_n = 1'b0;
    core_pulses += 1;
    #30_000;
    rst_core_n = 1'b1;
    @(posedge clk_reg);
    host_kick = 1'b1;
    @(posedge clk_reg);
    #1;
    host_kick = 1'b0;
    host_enable = 1'b1;
    #1_000_000;

    // short core resets at every eighth of a register cycle, in mid-access
    for (int round = 0; round < 4; round++) begin
      for (int step = 0; step < 8; step++) begin
        kind = 1 + ((round + step) % 4);
        wait_for_trigger(kind);
        @(posedge clk_reg);
        phase = step * 1000 + $urandom_range(999);
        #(phase);
        pulse_core(core_widths[$urandom_range(5)], 1'b0);
        #($urandom_range(2_000_000));
      end
    end

    // random resets of either domain, partitions sometimes slow
    for (int round = 0; round < 160; round++) begin
      delay_max    = (round % 3 == 0) ? 0 : 40;
      long_percent = (round % 5 == 0) ? 20 : 0;
      gap_percent  = (round % 4 == 0) ? 70 : 10;
      wait_for_trigger($urandom_range(5));
      if ($urandom_range(1)) begin
        pulse_core(core_widths[$urandom_range(8)], 1'($urandom_range(1)));
      end else begin
        pulse_reg(reg_widths[$urandom_range(5)], 1'($urandom_range(1)));
      end
      #($urandom_range(3_000_000));
    end

    // drain
    delay_max    = 3;
    long_percent = 0;
    #3_000_000;
    host_enable = 1'b0;
    #2_000_000;
    finish_check();
  end

  // -------------------------------------------------------------------------
  // Directed cases
  // -------------------------------------------------------------------------

  // one access from the next register edge, with the address given
  task automatic kick(logic we, logic [15:0] addr);
    directed_we   = we;
    directed_addr = addr;
    directed      = 1'b1;
    @(negedge clk_reg);
    host_kick = 1'b1;
    @(posedge clk_reg);
    #1;
    host_kick = 1'b0;
    directed  = 1'b0;
  endtask

  task automatic wait_ack(string what);
    time start;
    start = $time;
    while (busy && ($time - start) < 100_000_000) begin
      @(posedge clk_reg);
    end
    if (busy) begin
      $display("ERROR %0t: %s not acknowledged within 100 us", $time, what);
      errors += 1;
      finish_directed();
    end
    #1;
  endtask

  task automatic check_id(string what);
    kick(1'b0, 16'h0000);
    wait_ack(what);
    if (last_rdata != 32'h4b46_5001) begin
      $display("ERROR %0t: %s returned %h", $time, what, last_rdata);
      errors += 1;
    end
  endtask

  // The level of the other domain's reset falls 20 ps before the edge that
  // takes an access, which the skewed builds deliver 40 ps later to one
  // group of registers.
  task automatic run_directed();
    int ok;
    int write_id;

    #100_000;
    rst_reg_n = 1'b1;
    #20_000;
    rst_core_n = 1'b1;
    #2_000_000;

    case (test_case)
      "side_skew": begin
        for (int trial = 0; trial < 4; trial++) begin
          kick(1'b0, 16'h0000);
          #(8000 - 21);
          rst_core_n = 1'b0;
          core_pulses += 1;
          #30_000;
          rst_core_n = 1'b1;
          // 0 if the access was taken before the reset, else taken after it
          wait_ack("ID read met by a core reset");
          if (last_rdata != 32'd0 && last_rdata != 32'h4b46_5001) begin
            $display("ERROR %0t: ID read met by a core reset returned %h", $time, last_rdata);
            errors += 1;
          end
          check_id("ID read after the cut one");
          #1_000_000;
        end
      end

      "core_skew": begin
        for (int trial = 0; trial < 4; trial++) begin
          kick(1'b1, 16'h3005);
          wait_ack("COMMAND write");
          write_id = cur.id;
          kick(1'b0, 16'h0000);
          @(posedge u_reg.u_reg_core.req_sync);
          #(core_low + core_high - 20);
          rst_reg_n = 1'b0;
          reg_pulses += 1;
          #17_000;
          rst_reg_n = 1'b1;
          #2_000_000;
          if (!part_exec.exists(write_id) || part_exec[write_id] != 1) begin
            $display("ERROR %0t: COMMAND write %0d executed %0d times", $time, write_id,
                     part_exec.exists(write_id) ? part_exec[write_id] : 0);
            errors += 1;
          end
          check_id("ID read after the register reset");
          #1_000_000;
        end
      end

      "status_cut": begin
        for (int trial = 0; trial < 8; trial++) begin
          kick(1'b0, 16'h0002);
          wait_ack("STATUS read");

          // RECORD write, word 8 of track 144, cut 1.0 to 1.6 ns into it
          kick(1'b1, 16'h6420);
          #(8000 - 1 + 1000 + $urandom_range(600));
          rst_core_n = 1'b0;
          core_pulses += 1;
          #1900;
          rst_core_n = 1'b1;
          wait_ack("RECORD write");
          if (last_rdata != 32'd0) begin
            $display("ERROR %0t: RECORD write returned %h", $time, last_rdata);
            errors += 1;
          end

          // STATUS read six cycles later, cut 4 to 16 ns into it
          repeat (6) @(posedge clk_reg);
          kick(1'b0, 16'h0002);
          #(8000 - 1 + 4000 + $urandom_range(12_000));
          rst_core_n = 1'b0;
          core_pulses += 1;
          #1300;
          rst_core_n = 1'b1;
          wait_ack("STATUS read after the cut write");
          if (last_rdata[0] != 1'b1) begin
            $display("ERROR %0t: STATUS read after a core reset returned %h", $time, last_rdata);
            errors += 1;
          end
          #1_000_000;
        end
      end

      // A COMMAND write sampled at the second register edge after a short
      // core reset is answered as cut. The core half must not take it, and
      // the next access, raised while a slow partition would still be
      // executing it, must get its own answer.
      "cut_taken": begin
        delay_max    = 0;
        long_percent = 100;
        for (int trial = 0; trial < 8; trial++) begin
          @(posedge clk_reg);
          #(500 + $urandom_range(1500));
          rst_core_n = 1'b0;
          core_pulses += 1;
          #(500 + $urandom_range(1500));
          rst_core_n = 1'b1;

          kick(1'b1, 16'h3001);
          write_id = cur.id;
          wait_ack("COMMAND write cut by a core reset");
          if (last_rdata != 32'd0) begin
            $display("ERROR %0t: cut COMMAND write returned %h", $time, last_rdata);
            errors += 1;
          end
          if (core_exec.exists(write_id)) begin
            $display("ERROR %0t: cut COMMAND write %0d taken by the core half", $time, write_id);
            errors += 1;
          end

          repeat (7 + $urandom_range(2)) @(posedge clk_reg);
          if (trial % 2 == 0) begin
            check_id("ID read after a cut access");
          end else begin
            kick(1'b1, 16'h1002);
            wait_ack("PARAM write after a cut access");
          end
          #4_000_000;
        end
      end

      default: begin
        $display("ERROR: unknown case %s", test_case);
        errors += 1;
      end
    endcase
    finish_directed();
  endtask

  task automatic finish_directed();
    foreach (part_exec[id]) begin
      if (part_exec[id] > 1) begin
        $display("ERROR: access %0d executed %0d times in partition %0d", id, part_exec[id], part_index[id]);
        errors += 1;
      end
    end
    for (int p = 0; p < 5; p++) begin
      errors += responder_errors[p];
    end
    $display("case %s: accesses issued %0d, acknowledged %0d, core resets %0d, register resets %0d",
             test_case, issued, completed, core_pulses, reg_pulses);
    if (errors != 0) begin
      $display("CROSSING FAIL (%0d errors)", errors);
      $fatal(1, "crossing bench failed");
    end
    $display("CROSSING PASS");
    $finish;
  endtask

  task automatic finish_check();
    int part_errors;

    if (busy) begin
      $display("ERROR: access %0d still open at the end", cur.id);
      errors += 1;
    end
    foreach (core_exec[id]) begin
      if (core_exec[id] > 1) begin
        $display("ERROR: access %0d taken %0d times", id, core_exec[id]);
        errors += 1;
      end
    end
    foreach (part_exec[id]) begin
      if (part_exec[id] > 1) begin
        $display("ERROR: access %0d executed %0d times in partition %0d", id, part_exec[id], part_index[id]);
        errors += 1;
      end
      if (!issued_log.exists(id)) begin
        $display("ERROR: partition %0d executed unknown access %0d", part_index[id], id);
        errors += 1;
      end
    end
    part_errors = 0;
    for (int p = 0; p < 5; p++) begin
      part_errors += responder_errors[p];
    end
    errors += part_errors;

    $display("accesses issued %0d, acknowledged %0d, core reset in flight %0d, cut by register reset %0d",
             issued, completed, hit_core, hit_reg);
    $display("core resets %0d (%0d shorter than a register cycle), register resets %0d, first-cycle accesses %0d",
             core_pulses, short_core, reg_pulses, first_cycle);
    $display("register cycles to acknowledge: local %0d to %0d, partition %0d to %0d; STATUS[0] checks %0d",
             local_min, local_max, remote_min, remote_max, status_checked);
    if (errors != 0 || completed < 1000 || first_cycle < 2 || short_core < 20) begin
      $display("CROSSING FAIL (%0d errors)", errors);
      $fatal(1, "crossing bench failed");
    end
    $display("CROSSING PASS");
    $finish;
  endtask

endmodule
