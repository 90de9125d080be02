// ---------------------------------------------------------------------------
// kfp_tile_tb.sv : update tile unit testbench
// ---------------------------------------------------------------------------

module kfp_tile_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // A stand-in array adds 8w+l+1 to lane l of factor word w and y + a to x
  bit          standin;
  bit          latency_mode;
  int          random_packets;
  int          seed;
  int          log_file;
  string       log_name;

  int          errors;
  longint      cycle;

  bit           command_waiting;
  int           command_track;
  int           held_cycles;
  logic [127:0] load_words [2][12];
  logic [27:0]  load_param [2];
  logic [5:0]   load_track_of [2];
  logic [127:0] wb_words [10];
  longint       load_cycle [64];
  longint       latency_start;
  longint       latency_cycles;

  // The bench stands for tile 1, so window addresses carry 1 in [7:6]
  localparam int TILE = 1;
  localparam int PRIORS = 16;

  string        prior_name;
  logic [127:0] prior_words [PRIORS * 10];

  // ---------------------------------------------------------------------------
  // Clock, reset and ports
  // ---------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         obs_valid;
  logic         obs_ready;
  logic         obs_last;
  logic [63:0]  obs_data;
  logic [5:0]   obs_track;
  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_state;
  logic [5:0]   ret_track;
  logic [11:0]  ret_coef;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  kfp_tile dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .obs_valid (obs_valid),
    .obs_ready (obs_ready),
    .obs_last  (obs_last),
    .obs_data  (obs_data),
    .obs_track (obs_track),
    .ret_valid (ret_valid),
    .ret_ready (ret_ready),
    .ret_state (ret_state),
    .ret_track (ret_track),
    .ret_coef  (ret_coef),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Record access through the SRAM models
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] sram_word(input int track, input int word);
    int address;
    address = track * 4 + word % 4;
    case (word / 4)
      0:       return dut.u_srams.u_sram_a.u_mem.mem[address];
      1:       return dut.u_srams.u_sram_b.u_mem.mem[address];
      default: return dut.u_srams.u_sram_c.u_mem.mem[address];
    endcase
  endfunction

  function automatic logic [27:0] sram_param(input int track);
    return dut.u_srams.u_sram_par.u_mem.mem[track];
  endfunction

  // ---------------------------------------------------------------------------
  // Observation driver
  // ---------------------------------------------------------------------------

  typedef struct {
    int           track;
    logic [255:0] y;
  } packet_t;

  packet_t      tx_queue [$];
  packet_t      tx_packet;
  bit           tx_active;
  int           tx_beat;
  int           gap_percent;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      obs_valid <= 1'b0;
      tx_active = 1'b0;
    end else begin
      if (obs_valid && obs_ready) begin
        tx_beat = tx_beat + 1;
        if (tx_beat == 4) begin
          tx_active = 1'b0;
        end
      end
      if (!tx_active && tx_queue.size() > 0) begin
        tx_packet = tx_queue.pop_front();
        tx_active = 1'b1;
        tx_beat   = 0;
      end
      if (tx_active && ($urandom % 100) >= gap_percent) begin
        obs_valid <= 1'b1;
        obs_data  <= tx_packet.y[64*tx_beat +: 64];
        obs_last  <= (tx_beat == 3);
        obs_track <= tx_packet.track[5:0];
      end else begin
        obs_valid <= 1'b0;
        obs_data  <= {32'hdead_0000, 32'h0};
        obs_last  <= 1'b0;
        obs_track <= 6'd0;
      end
    end
  end

  function automatic logic [255:0] random_y();
    logic [255:0] y;
    for (int i = 0; i < 8; i++) begin
      y[32*i +: 32] = $urandom;
    end
    return y;
  endfunction

  task automatic send(input int track, input logic [255:0] y);
    packet_t packet;
    packet.track = track;
    packet.y     = y;
    tx_queue.push_back(packet);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration master
  // ---------------------------------------------------------------------------

  int           cfg_cycles;
  int           cfg_limit;

  // The master drives on the falling edge, because a nonblocking assignment
  // in a task of the initial block runs as a blocking one and would race the
  // tile's port registers. cfg_cycles counts from the first cycle of cfg_req
  // to the cycle of cfg_ack.
  task automatic cfg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit now = 1'b0);
    if (!now) begin
      @(negedge clk_core);
    end
    cfg_req    = 1'b1;
    cfg_we     = we;
    cfg_addr   = addr;
    cfg_wdata  = wdata;
    cfg_cycles = 0;
    do begin
      @(negedge clk_core);
      cfg_cycles++;
      if (cfg_cycles > cfg_limit) begin
        $error("access %h not acknowledged within %0d cycles", addr, cfg_limit);
        errors++;
        rdata   = 'x;
        cfg_req = 1'b0;
        repeat (2) @(negedge clk_core);
        return;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    repeat (2) @(negedge clk_core);
    cfg_req   = 1'b0;
    cfg_wdata = 32'hx;
  endtask

  task automatic expect_cycles(input string name, input int expected);
    if (cfg_cycles != expected) begin
      $error("%s took %0d cycles, expected %0d", name, cfg_cycles, expected);
      errors++;
    end
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] wdata, input bit now = 1'b0);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused, now);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // Global track t of this tile is local track t[7:2], the tile index is ignored
  function automatic logic [15:0] param_address(input int track);
    return 16'h1000 + 16'(track * 4 + 1);
  endfunction

  function automatic logic [15:0] command_address(input int track);
    return 16'h3000 + 16'(track * 4 + 1);
  endfunction

  function automatic logic [15:0] record_address(input int track, input int word, input int part);
    return 16'h4000 + 16'(track * 256 + TILE * 64 + word * 4 + part);
  endfunction

  // ---------------------------------------------------------------------------
  // Return sink
  // ---------------------------------------------------------------------------

  int           stall_percent;
  int           stall_burst;
  bit           return_hold;
  logic         held_valid;
  logic [255:0] held_state;
  logic [5:0]   held_track;
  logic [11:0]  held_coef;
  int           returns;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      ret_ready  <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (ret_valid !== 1'b1 || ret_state !== held_state
                         || ret_track !== held_track || ret_coef !== held_coef)) begin
        $error("return changed while not taken");
        errors++;
      end
      held_valid <= ret_valid && !ret_ready;
      held_state <= ret_state;
      held_track <= ret_track;
      held_coef  <= ret_coef;
      if (ret_valid && ret_ready) begin
        check_return(int'(ret_track), ret_state, ret_coef);
        returns++;
      end
      if (stall_burst > 0) begin
        stall_burst = stall_burst - 1;
        ret_ready <= 1'b0;
      end else begin
        if (stall_percent > 0 && ($urandom % 1000) < 2) begin
          stall_burst = 100 + $urandom % 400;
        end
        ret_ready <= !return_hold && ($urandom % 100) >= stall_percent;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // Events per track in the order the tile commits them: an observation
  // written to words 10 and 11, or an initialise command completed.
  typedef struct {
    bit           init;
    longint       time_stamp;
    logic [15:0]  value;
    logic [255:0] y;
  } track_event_t;

  track_event_t events [64][$];
  logic [127:0] model_word [64][12];
  bit           model_known [64];
  logic [27:0]  model_param [64];
  bit           coef_free [64];
  int           updates [64];
  logic [127:0] word10_data;
  int           commits;
  int           inits;
  logic [11:0]  last_coef [64];

  typedef struct {
    logic [5:0]   track;
    logic [255:0] state;
    logic [11:0]  coef;
  } return_t;

  return_t      ret_expected [$];

  // SRAM write monitor
  always @(posedge clk_core) begin
    track_event_t event_entry;
    // A command counts from its first write, because no load can start
    // before its last one
    // A record access enables one SRAM, the initialise command all three
    if (dut.u_srams.cmd_en_a && dut.u_srams.cmd_en_b && dut.u_srams.cmd_en_c
        && dut.u_srams.cmd_addr[1:0] == 2'd0) begin
      event_entry.init       = 1'b1;
      event_entry.time_stamp = cycle;
      event_entry.value      = dut.u_srams.cmd_wdata_a[15:0];
      event_entry.y          = '0;
      events[dut.u_srams.cmd_addr[7:2]].push_back(event_entry);
      inits++;
      if (dut.u_srams.cmd_addr[7:2] == command_track) begin
        command_waiting = 1'b0;
      end
    end
    if (dut.u_srams.intake_req && dut.u_srams.intake_grant) begin
      if (dut.u_srams.intake_addr[0] == 1'b0) begin
        word10_data = dut.u_srams.intake_wdata;
      end else begin
        event_entry.init       = 1'b0;
        event_entry.time_stamp = cycle;
        event_entry.value      = '0;
        event_entry.y          = {dut.u_srams.intake_wdata, word10_data};
        events[dut.u_srams.intake_addr[7:2]].push_back(event_entry);
        commits++;
        if (command_waiting && dut.u_srams.intake_addr[7:2] == command_track) begin
          $error("observation for track %0d written while its command waits", command_track);
          errors++;
        end
      end
    end
  end

  function automatic logic [127:0] lanes_add(input logic [127:0] left, input logic [127:0] right);
    logic [127:0] sum;
    for (int l = 0; l < 8; l++) begin
      sum[16*l +: 16] = left[16*l +: 16] + right[16*l +: 16];
    end
    return sum;
  endfunction

  function automatic void apply_init(input int track, input logic [15:0] value);
    model_word[track][0] = {8{value}};
    for (int w = 1; w < 10; w++) begin
      model_word[track][w] = '0;
    end
    model_known[track] = 1'b1;
  endfunction

  // Called when a write-back ends, with the ten words written and the
  // coefficient handed to the return register
  function automatic void apply_update(input int track, input logic [11:0] coef);
    track_event_t entry;
    logic [127:0] coef_lanes;
    // Every command that started before the load applies first, also one
    // that started after the observation was written
    for (int i = 0; i < events[track].size(); i++) begin
      if (events[track][i].init && events[track][i].time_stamp < load_cycle[track]) begin
        apply_init(track, events[track][i].value);
        events[track].delete(i);
        i--;
      end
    end
    last_coef[track] = coef;
    if (events[track].size() == 0) begin
      $error("write-back of track %0d without a committed observation", track);
      errors++;
      return;
    end
    entry = events[track].pop_front();
    updates[track]++;
    model_word[track][10] = entry.y[127:0];
    model_word[track][11] = entry.y[255:128];
    if (!coef_free[track] && coef !== model_param[track][27:16]) begin
      $error("track %0d loaded coefficient %h, expected %h", track, coef, model_param[track][27:16]);
      errors++;
    end
    if (!standin || !model_known[track]) begin
      return;
    end
    coef_lanes = {8{4'd0, coef}};
    for (int w = 0; w < 8; w++) begin
      for (int l = 0; l < 8; l++) begin
        model_word[track][w][16*l +: 16] = model_word[track][w][16*l +: 16] + 16'(w * 8 + l + 1);
      end
    end
    for (int w = 8; w < 10; w++) begin
      model_word[track][w] = lanes_add(lanes_add(model_word[track][w], model_word[track][w + 2]), coef_lanes);
    end
    for (int w = 0; w < 10; w++) begin
      if (wb_words[w] !== model_word[track][w]) begin
        $error("track %0d wrote back word %0d = %h, expected %h", track, w, wb_words[w], model_word[track][w]);
        errors++;
      end
    end
  endfunction

  function automatic void check_return(input int track, input logic [255:0] state, input logic [11:0] coef);
    return_t expected;
    if (ret_expected.size() == 0) begin
      $error("return for track %0d without a write-back", track);
      errors++;
      return;
    end
    expected = ret_expected.pop_front();
    if (track[5:0] !== expected.track || state !== expected.state || coef !== expected.coef) begin
      $error("return %0d %h %h differs from write-back %0d %h %h", track, coef, state,
             expected.track, expected.coef, expected.state);
      errors++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Load and write-back log, latency
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    return_t return_entry;
    if (dut.u_sched.start_load) begin
      load_track_of[dut.u_sched.free_slot] = dut.u_sched.head_track;
      load_cycle[dut.u_sched.head_track]   = cycle;
    end
    if (dut.wr_en) begin
      load_words[dut.wr_slot][dut.wr_word] = dut.wr_data;
      if (dut.wr_word == 4'd11 && log_file != 0) begin
        $fwrite(log_file, "LOAD %0d %0d %07h", dut.wr_slot, load_track_of[dut.wr_slot], load_param[dut.wr_slot]);
        for (int w = 0; w < 12; w++) begin
          $fwrite(log_file, " %032h", load_words[dut.wr_slot][w]);
        end
        $fwrite(log_file, "\n");
      end
    end
    if (dut.par_en) begin
      load_param[dut.par_slot] = dut.par_data;
    end
    if (dut.u_srams.wb_en_a || dut.u_srams.wb_en_b || dut.u_srams.wb_en_c) begin
      wb_words[dut.u_sched.wb_word] = dut.u_srams.wb_wdata;
      if (dut.u_sched.wb_word == 4'd9) begin
        apply_update(int'(dut.u_srams.wb_addr[7:2]), dut.u_sched.ret_coef);
        if (dut.u_sched.ret_load_high) begin
          return_entry.track = dut.u_srams.wb_addr[7:2];
          return_entry.state = {wb_words[9], wb_words[8]};
          return_entry.coef  = dut.u_sched.ret_coef;
          ret_expected.push_back(return_entry);
        end
        if (latency_mode && latency_cycles == 0) begin
          latency_cycles = cycle - latency_start;
        end
        if (log_file != 0) begin
          $fwrite(log_file, "WB %0d %0d", dut.rd_slot, dut.u_srams.wb_addr[7:2]);
          for (int w = 0; w < 10; w++) begin
            $fwrite(log_file, " %032h", wb_words[w]);
          end
          $fwrite(log_file, "\n");
        end
      end
    end
  end

  // Work in flight when the core reset asserts is dropped
  logic reset_seen;

  always @(posedge clk_core) begin
    reset_seen <= !rst_n;
    if (!rst_n && !reset_seen && log_file != 0) begin
      $fwrite(log_file, "RESET\n");
    end
  end

  // The first SRAM read of a load is the read of word 0 from SRAM A
  always @(posedge clk_core) begin
    if (latency_mode && latency_start == 0 && dut.u_srams.u_sram_a.u_mem.ce_in
        && !dut.u_srams.u_sram_a.u_mem.we_in) begin
      latency_start = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Record history
  // ---------------------------------------------------------------------------

  typedef logic [127:0] record_t [10];

  record_t      last_load [64];
  record_t      last_wb [64];
  int           loads_of [64];
  int           writebacks_of [64];
  longint       writeback_cycle [64];
  longint       observation_cycle [64];
  longint       record_read_cycle [64];
  longint       record_write_cycle [64];
  longint       last_beat_cycle [64];
  longint       push_cycle [64];
  longint       load_read_cycle [64];
  int           intake_blocked [64];
  int           full_loads;
  bit           pending_q;
  longint       pending_cycle;
  int           watch_track;
  int           intake_ahead;

  always @(posedge clk_core) begin
    int track;
    int enables;
    int entries;

    // Words 0 to 9 as loaded and as written back
    if (dut.wr_en && dut.wr_word == 4'd11) begin
      track = load_track_of[dut.wr_slot];
      for (int w = 0; w < 10; w++) begin
        last_load[track][w] = load_words[dut.wr_slot][w];
      end
      loads_of[track]++;
      entries = 0;
      for (int e = 0; e < 28; e++) begin
        entries += int'(last_load[track][1 + e / 4][32*(e % 4) +: 32] != 32'd0);
      end
      if (entries >= 20) begin
        full_loads++;
      end
    end
    if (dut.u_srams.wb_en_c && dut.u_sched.wb_word == 4'd9) begin
      track = dut.u_srams.wb_addr[7:2];
      for (int w = 0; w < 9; w++) begin
        last_wb[track][w] = wb_words[w];
      end
      last_wb[track][9]      = dut.u_srams.wb_wdata;
      writebacks_of[track]++;
      writeback_cycle[track] = cycle;
    end
    if (dut.u_srams.load_en_a && dut.u_srams.load_addr[1:0] == 2'd0) begin
      load_read_cycle[dut.u_srams.load_addr[7:2]] = cycle;
    end

    // A record access enables one SRAM
    enables = int'(dut.u_srams.cmd_en_a) + int'(dut.u_srams.cmd_en_b) + int'(dut.u_srams.cmd_en_c);
    if (enables == 1) begin
      track = dut.u_srams.cmd_addr[7:2];
      if (dut.u_srams.cmd_we) begin
        record_write_cycle[track] = cycle;
      end else begin
        record_read_cycle[track] = cycle;
      end
    end

    // Intake
    if (obs_valid && obs_ready && obs_last) begin
      last_beat_cycle[obs_track] = cycle;
    end
    if (dut.u_queue.push) begin
      push_cycle[dut.u_queue.push_track] = cycle;
    end
    if (dut.u_srams.intake_req) begin
      track = dut.u_srams.intake_addr[7:2];
      if (!dut.u_srams.intake_grant) begin
        intake_blocked[track]++;
      end else if (dut.u_srams.intake_addr[0] == 1'b0) begin
        observation_cycle[track] = cycle;
      end
    end

    // Where the intake stands when a write becomes pending
    pending_q <= dut.u_cfg.cmd_pending;
    if (dut.u_cfg.cmd_pending && !pending_q) begin
      pending_cycle = cycle;
    end
    if (watch_track >= 0 && dut.u_cfg.cmd_pending && !pending_q && cfg_we && cfg_addr[15:14] == 2'b01
        && !dut.queued[watch_track] && !track_in_slot(watch_track)
        && dut.u_intake.state != dut.u_intake.COLLECT && dut.u_intake.packet_track == watch_track) begin
      intake_ahead++;
    end
  end

  // ---------------------------------------------------------------------------
  // Probes for directed cases
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (dut.u_intake.state == dut.u_intake.HELD && obs_ready) begin
      $error("obs_ready high while a packet is held");
      errors++;
    end
    if (dut.u_intake.state == dut.u_intake.HELD) begin
      held_cycles++;
    end
  end

  function automatic bit track_running(input int track);
    for (int s = 0; s < 2; s++) begin
      if (dut.u_sched.slot_state[s] == dut.u_sched.RUNNING && dut.u_sched.slot_track[s] == track) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit track_in_slot(input int track);
    for (int s = 0; s < 2; s++) begin
      if (dut.u_sched.slot_state[s] != dut.u_sched.FREE && dut.u_sched.slot_track[s] == track) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit track_done(input int track);
    for (int s = 0; s < 2; s++) begin
      if (dut.u_sched.slot_state[s] == dut.u_sched.DONE && dut.u_sched.slot_track[s] == track) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit tile_idle();
    return tx_queue.size() == 0 && !tx_active && !obs_valid
        && dut.u_intake.state == dut.u_intake.COLLECT && !dut.u_intake.beat_valid
        && !dut.u_queue.head_valid && dut.u_sched.slot_busy == 2'b00 && !ret_valid;
  endfunction

  task automatic wait_idle(input int most = 2000000);
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 20) begin
      @(negedge clk_core);
      quiet = tile_idle() ? quiet + 1 : 0;
      limit++;
      if (limit > most) begin
        $error("tile never went idle");
        errors++;
        return;
      end
    end
  endtask

  task automatic wait_running(input int track);
    int limit;
    limit = 0;
    while (!track_running(track)) begin
      @(negedge clk_core);
      limit++;
      if (limit > 100000) begin
        $error("track %0d never ran", track);
        errors++;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Final record check
  // ---------------------------------------------------------------------------

  task automatic check_records();
    for (int t = 0; t < 64; t++) begin
      while (events[t].size() > 0 && events[t][0].init) begin
        track_event_t entry;
        entry = events[t].pop_front();
        apply_init(t, entry.value);
      end
      if (events[t].size() != 0) begin
        $error("track %0d has %0d observations never applied", t, events[t].size());
        errors++;
      end
      if (sram_param(t) !== model_param[t]) begin
        $error("track %0d parameters %h, expected %h", t, sram_param(t), model_param[t]);
        errors++;
      end
      if (standin && model_known[t]) begin
        for (int w = 0; w < 10; w++) begin
          if (sram_word(t, w) !== model_word[t][w]) begin
            $error("track %0d word %0d is %h, expected %h", t, w, sram_word(t, w), model_word[t][w]);
            errors++;
          end
        end
      end
      if (updates[t] > 0) begin
        for (int w = 10; w < 12; w++) begin
          if (sram_word(t, w) !== model_word[t][w]) begin
            $error("track %0d word %0d is %h, expected %h", t, w, sram_word(t, w), model_word[t][w]);
            errors++;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Record window helpers
  // ---------------------------------------------------------------------------

  logic [127:0] snapshot [3][256];

  function automatic logic [31:0] sram_part(input int track, input int word, input int part);
    logic [127:0] value;
    value = sram_word(track, word);
    return value[32*part +: 32];
  endfunction

  function automatic logic [127:0] with_part(input logic [127:0] word, input int part, input logic [31:0] data);
    logic [127:0] merged;
    merged = word;
    merged[32*part +: 32] = data;
    return merged;
  endfunction

  function automatic record_t sram_record(input int track);
    record_t words;
    for (int w = 0; w < 10; w++) begin
      words[w] = sram_word(track, w);
    end
    return words;
  endfunction

  function automatic record_t prior_record(input int prior);
    record_t words;
    for (int w = 0; w < 10; w++) begin
      words[w] = prior_words[prior * 10 + w];
    end
    return words;
  endfunction

  function automatic void compare_record(input string what, input int track, input record_t got, input record_t want);
    for (int w = 0; w < 10; w++) begin
      if (got[w] !== want[w]) begin
        $error("%s: track %0d word %0d is %h, expected %h", what, track, w, got[w], want[w]);
        errors++;
      end
    end
  endfunction

  function automatic void take_snapshot();
    for (int a = 0; a < 256; a++) begin
      snapshot[0][a] = dut.u_srams.u_sram_a.u_mem.mem[a];
      snapshot[1][a] = dut.u_srams.u_sram_b.u_mem.mem[a];
      snapshot[2][a] = dut.u_srams.u_sram_c.u_mem.mem[a];
    end
  endfunction

  // Every SRAM word but word w of the track must match the snapshot
  function automatic void check_snapshot(input string what, input int track, input int word);
    logic [127:0] now;
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 256; a++) begin
        case (m)
          0:       now = dut.u_srams.u_sram_a.u_mem.mem[a];
          1:       now = dut.u_srams.u_sram_b.u_mem.mem[a];
          default: now = dut.u_srams.u_sram_c.u_mem.mem[a];
        endcase
        if (now !== snapshot[m][a] && !(word >= 0 && m == word / 4 && a == track * 4 + word % 4)) begin
          $error("%s: SRAM %0d address %0d changed from %h to %h", what, m, a, snapshot[m][a], now);
          errors++;
        end
      end
    end
  endfunction

  task automatic record_write(input int track, input int word, input int part, input logic [31:0] data,
                              input bit now = 1'b0);
    cfg_write(record_address(track, word, part), data, now);
  endtask

  task automatic record_read(input int track, input int word, input int part, output logic [31:0] data);
    cfg_read(record_address(track, word, part), data);
  endtask

  task automatic write_prior(input int track, input int prior, input bit idle = 1'b1);
    for (int w = 0; w < 10; w++) begin
      for (int k = 0; k < 4; k++) begin
        record_write(track, w, k, prior_words[prior * 10 + w][32*k +: 32]);
        if (idle) begin
          expect_cycles($sformatf("record write %0d.%0d.%0d", track, w, k), 7);
        end
      end
    end
  endtask

  task automatic check_readback(input string what, input int track, input record_t want);
    logic [31:0] value;
    for (int w = 0; w < 10; w++) begin
      for (int k = 0; k < 4; k++) begin
        record_read(track, w, k, value);
        expect_cycles($sformatf("record read %0d.%0d.%0d", track, w, k), 7);
        if (value !== want[w][32*k +: 32]) begin
          $error("%s: track %0d word %0d part %0d read %h, expected %h", what, track, w, k, value,
                 want[w][32*k +: 32]);
          errors++;
        end
      end
    end
  endtask

  // A data word that differs from the part it replaces
  function automatic logic [31:0] new_part(input int track, input int word, input int part);
    logic [31:0] data;
    data = $urandom;
    if (data === sram_part(track, word, part)) begin
      data = ~data;
    end
    return data;
  endfunction

  task automatic wait_pending();
    int limit;
    limit = 0;
    while (dut.u_cfg.cmd_pending !== 1'b1) begin
      @(negedge clk_core);
      limit++;
      if (limit > 100) begin
        $error("record write never became pending");
        errors++;
        return;
      end
    end
  endtask

  task automatic wait_load(input int track);
    int limit;
    limit = 0;
    while (!(dut.load_active === 1'b1 && dut.load_track == track)) begin
      @(negedge clk_core);
      limit++;
      if (limit > 100000) begin
        $error("track %0d never loaded", track);
        errors++;
        return;
      end
    end
  endtask

  task automatic wait_last_beat(input int track);
    int limit;
    limit = 0;
    do begin
      @(posedge clk_core);
      limit++;
      if (limit > 100000) begin
        $error("packet for track %0d never taken", track);
        errors++;
        return;
      end
    end while (!(obs_valid === 1'b1 && obs_ready === 1'b1 && obs_last === 1'b1 && obs_track == track));
  endtask

  // ---------------------------------------------------------------------------
  // Record window cases
  // ---------------------------------------------------------------------------

  // Cycle counts of every page and the mapping of words 0 to 15, idle tile
  task automatic window_map_case();
    logic [31:0]  value;
    logic [31:0]  data;
    logic [127:0] previous;
    int           tracks [4] = '{0, 21, 42, 63};

    cfg_write(param_address(9), {4'd0, model_param[9]});
    expect_cycles("PARAM write", 4);
    cfg_read(param_address(9), value);
    expect_cycles("PARAM read", 5);
    cfg_write(command_address(9), {4'd2, 12'd0, 16'h0999});
    expect_cycles("COMMAND write, code 2", 3);
    cfg_read(command_address(9), value);
    expect_cycles("COMMAND read", 3);
    cfg_read(16'h2005, value);
    expect_cycles("unmapped read", 3);
    cfg_write(16'h2005, 32'h1234_5678);
    expect_cycles("unmapped write", 3);
    cfg_write(command_address(9), {4'd1, 12'd0, 16'h0f00});
    expect_cycles("COMMAND write, initialise", 8);

    // Words 0 to 9, every part
    foreach (tracks[i]) begin
      for (int w = 0; w < 10; w++) begin
        for (int k = 0; k < 4; k++) begin
          take_snapshot();
          previous = sram_word(tracks[i], w);
          data     = new_part(tracks[i], w, k);
          record_write(tracks[i], w, k, data);
          expect_cycles("record write", 7);
          if (sram_word(tracks[i], w) !== with_part(previous, k, data)) begin
            $error("record write %0d.%0d.%0d left %h, expected %h", tracks[i], w, k,
                   sram_word(tracks[i], w), with_part(previous, k, data));
            errors++;
          end
          check_snapshot("record write", tracks[i], w);
        end
      end
      take_snapshot();
      check_readback("record read", tracks[i], sram_record(tracks[i]));
      check_snapshot("record read", tracks[i], -1);
    end

    // Words 10 to 15 are unmapped
    for (int w = 10; w < 16; w++) begin
      for (int k = 0; k < 4; k++) begin
        take_snapshot();
        record_read(21, w, k, value);
        expect_cycles("unmapped record read", 3);
        if (value !== 32'd0) begin
          $error("unmapped record word %0d part %0d read %h", w, k, value);
          errors++;
        end
        cfg_write(record_address(21, w, k), $urandom);
        expect_cycles("unmapped record write", 3);
        check_snapshot($sformatf("unmapped record write %0d.%0d", w, k), 21, -1);
      end
    end
  endtask

  // Full factors written through the window and updated twice. The records
  // log takes every load and write-back to the bit-exact model.
  task automatic full_factor_case();
    int      tracks [4] = '{3, 17, 44, 62};
    int      loads [4];
    record_t loaded [4];
    int      entries;

    foreach (tracks[i]) begin
      write_prior(tracks[i], i);
      check_readback("prior read-back", tracks[i], prior_record(i));
      loaded[i] = prior_record(i);
    end

    for (int round = 0; round < 2; round++) begin
      foreach (tracks[i]) begin
        loads[i] = loads_of[tracks[i]];
        send(tracks[i], random_y());
      end
      wait_idle();
      foreach (tracks[i]) begin
        if (loads_of[tracks[i]] != loads[i] + 1) begin
          $error("track %0d loaded %0d times, expected once", tracks[i], loads_of[tracks[i]] - loads[i]);
          errors++;
        end
        compare_record("load of a written prior", tracks[i], last_load[tracks[i]], loaded[i]);
        check_readback("read-back after the update", tracks[i], last_wb[tracks[i]]);
        entries = 0;
        for (int e = 0; e < 28; e++) begin
          if (last_wb[tracks[i]][1 + e / 4][32*(e % 4) +: 32] != 32'd0) begin
            entries++;
          end
        end
        if (entries < 20) begin
          $error("track %0d keeps only %0d off-diagonal entries", tracks[i], entries);
          errors++;
        end
        loaded[i] = last_wb[tracks[i]];
      end
    end
  endtask

  // A write waits while its track is in a slot or queued, and then changes
  // the updated record
  task automatic write_wait_case();
    logic [31:0] data;
    int          writebacks;
    int          limit;
    record_t     expected;

    // In a slot
    write_prior(5, 4);
    send(5, random_y());
    wait_running(5);
    writebacks = writebacks_of[5];
    data = new_part(5, 3, 2);
    record_write(5, 3, 2, data);
    if (writebacks_of[5] != writebacks + 1 || record_write_cycle[5] <= writeback_cycle[5]) begin
      $error("record write to track 5 in a slot did not wait for its write-back");
      errors++;
    end
    compare_record("load before a waiting write", 5, last_load[5], prior_record(4));
    expected    = last_wb[5];
    expected[3] = with_part(expected[3], 2, data);
    compare_record("write after the write-back", 5, sram_record(5), expected);
    wait_idle();

    // Queued, with both slots taken
    write_prior(6, 5);
    send(7, random_y());
    send(8, random_y());
    send(6, random_y());
    limit = 0;
    while (!(dut.queued[6] === 1'b1 && dut.slot_busy === 2'b11)) begin
      @(negedge clk_core);
      if (++limit > 100000) begin
        $error("track 6 never queued behind two busy slots");
        errors++;
        break;
      end
    end
    writebacks = writebacks_of[6];
    data = new_part(6, 9, 0);
    record_write(6, 9, 0, data);
    if (writebacks_of[6] != writebacks + 1 || record_write_cycle[6] <= writeback_cycle[6]) begin
      $error("record write to queued track 6 did not wait for its write-back");
      errors++;
    end
    compare_record("load before a waiting write", 6, last_load[6], prior_record(5));
    expected    = last_wb[6];
    expected[9] = with_part(expected[9], 0, data);
    compare_record("write after the write-back", 6, sram_record(6), expected);
    wait_idle();
  endtask

  // A packet taken whole before the write is updated first, also while SRAM C
  // is busy with another track's load and the intake still holds it
  task automatic intake_order_case();
    logic [31:0] data;
    int          word;
    int          blocked;
    int          runs;
    record_t     previous;
    record_t     expected;

    blocked      = intake_blocked[11];
    intake_ahead = 0;
    watch_track  = 11;
    runs         = 0;
    for (int delay = 0; delay < 8; delay++) begin
      for (int offset = 0; offset < 3; offset++) begin
        previous = sram_record(11);
        word     = (delay + offset) % 10;
        send(10, random_y());
        wait_load(10);
        repeat (delay) @(posedge clk_core);
        send(11, random_y());
        wait_last_beat(11);
        repeat (offset) @(posedge clk_core);
        data = new_part(11, word, offset);
        record_write(11, word, offset, data);
        wait_idle();
        runs++;
        compare_record($sformatf("load before the write (delay %0d, offset %0d)", delay, offset), 11,
                       last_load[11], previous);
        if (record_write_cycle[11] <= writeback_cycle[11]) begin
          $error("record write passed the packet for track 11 (delay %0d, offset %0d)", delay, offset);
          errors++;
        end
        expected       = last_wb[11];
        expected[word] = with_part(expected[word], offset, data);
        compare_record("write after the packet", 11, sram_record(11), expected);
      end
    end
    $display("INTAKE_ORDER runs %0d intake-only %0d blocked-cycles %0d", runs, intake_ahead,
             intake_blocked[11] - blocked);
    if (intake_ahead == 0 || intake_blocked[11] == blocked) begin
      $error("no run met a write while only the intake held the packet on a busy SRAM C");
      errors++;
    end
    watch_track = -1;
  endtask

  // The intake sees the last beat one cycle after the pin, in its port
  // register. A write pending by then goes first, a later one follows the
  // update.
  task automatic intake_boundary_case();
    logic [31:0] data;
    longint      sent;
    int          write_first;
    int          packet_first;
    record_t     previous;
    record_t     expected;

    write_first  = 0;
    packet_first = 0;
    for (int lead = -3; lead <= 3; lead++) begin
      previous = sram_record(13);
      data     = new_part(13, 7, 2);
      @(negedge clk_core);
      sent = cycle;
      send(13, random_y());
      repeat (lead + 3) @(negedge clk_core);
      record_write(13, 7, 2, data, 1'b1);
      wait_idle();
      if (last_beat_cycle[13] != sent + 4) begin
        $error("packet for track 13 took its last beat %0d cycles after it was sent, expected 4",
               last_beat_cycle[13] - sent);
        errors++;
      end
      expected = previous;
      if (pending_cycle <= last_beat_cycle[13] + 1) begin
        write_first++;
        expected[7] = with_part(expected[7], 2, data);
        compare_record($sformatf("load after a write pending %0d cycles after the last beat",
                                 pending_cycle - last_beat_cycle[13]), 13, last_load[13], expected);
        compare_record("written record updated", 13, sram_record(13), last_wb[13]);
      end else begin
        packet_first++;
        compare_record($sformatf("load before a write pending %0d cycles after the last beat",
                                 pending_cycle - last_beat_cycle[13]), 13, last_load[13], expected);
        expected    = last_wb[13];
        expected[7] = with_part(expected[7], 2, data);
        compare_record("write after the update", 13, sram_record(13), expected);
      end
    end
    if (write_first != 4 || packet_first != 3) begin
      $error("boundary sweep met %0d writes first and %0d packets first, expected 4 and 3", write_first,
             packet_first);
      errors++;
    end
  endtask

  // A packet taken whole while a write waits is held until the write is done
  task automatic held_packet_case();
    logic [31:0] data;
    int          writebacks;
    int          loads;
    bit          write_done;
    record_t     first;
    int          limit;

    write_prior(12, 6);
    send(12, random_y());
    wait_running(12);
    writebacks = writebacks_of[12];
    loads      = loads_of[12];
    data       = new_part(12, 8, 1);
    write_done = 1'b0;
    fork
      begin
        record_write(12, 8, 1, data);
        write_done = 1'b1;
      end
    join_none
    wait_pending();
    repeat (10) @(posedge clk_core);
    send(12, random_y());
    wait_last_beat(12);
    if (write_done || writebacks_of[12] != writebacks) begin
      $error("held packet case: the write was done before the packet arrived");
      errors++;
    end

    limit = 0;
    while (writebacks_of[12] == writebacks && limit < 100000) begin
      @(negedge clk_core);
      limit++;
    end
    first = last_wb[12];
    limit = 0;
    while (!write_done && limit < 100000) begin
      @(negedge clk_core);
      limit++;
    end
    wait_idle();

    if (!write_done || writebacks_of[12] != writebacks + 2 || loads_of[12] != loads + 1) begin
      $error("held packet case: write done %0b, %0d write-backs and %0d loads", write_done,
             writebacks_of[12] - writebacks, loads_of[12] - loads);
      errors++;
    end
    if (observation_cycle[12] <= record_write_cycle[12]) begin
      $error("packet for track 12 written at cycle %0d, before the waiting write at %0d",
             observation_cycle[12], record_write_cycle[12]);
      errors++;
    end
    first[8] = with_part(first[8], 1, data);
    compare_record("load after the write", 12, last_load[12], first);
  endtask

  // Reads never wait for a track, here in a DONE slot that cannot write back
  // and queued behind both slots
  task automatic read_no_wait_case();
    logic [31:0] value;
    logic [31:0] status;
    record_t     previous [3];
    int          tracks [3] = '{15, 16, 18};
    int          limit;

    foreach (tracks[i]) begin
      previous[i] = sram_record(tracks[i]);
    end
    return_hold = 1'b1;
    send(14, random_y());
    send(15, random_y());
    send(16, random_y());
    limit = 0;
    while (!(ret_valid === 1'b1 && track_done(15) && track_done(16))) begin
      @(negedge clk_core);
      if (++limit > 100000) begin
        $error("tracks 15 and 16 never reached DONE behind a held return");
        errors++;
        break;
      end
    end
    send(18, random_y());
    limit = 0;
    while (dut.queued[18] !== 1'b1) begin
      @(negedge clk_core);
      if (++limit > 1000) begin
        $error("track 18 never queued");
        errors++;
        break;
      end
    end

    cfg_limit = 200;
    foreach (tracks[i]) begin
      for (int j = 0; j < 3; j++) begin
        record_read(tracks[i], 3 * j + i, j, value);
        expect_cycles($sformatf("record read of busy track %0d", tracks[i]), 7);
        if (value !== previous[i][3 * j + i][32*j +: 32]) begin
          $error("busy track %0d word %0d part %0d read %h, expected %h", tracks[i], 3 * j + i, j, value,
                 previous[i][3 * j + i][32*j +: 32]);
          errors++;
        end
      end
    end
    cfg_read(command_address(18), status);
    if (status[1:0] !== 2'b01) begin
      $error("track 18 status %h while queued", status);
      errors++;
    end
    cfg_limit = 400000;
    return_hold = 1'b0;
    wait_idle();
  endtask

  // The queue head keeps its queued bit until it is loaded, and loses it then
  task automatic queue_head_case();
    logic [31:0] status;
    int          limit;
    int          updates_before;

    updates_before = updates[42];
    send(40, random_y());
    send(41, random_y());
    send(42, random_y());
    limit = 0;
    while (!(dut.queued[42] === 1'b1 && dut.slot_busy === 2'b11)) begin
      @(negedge clk_core);
      if (++limit > 100000) begin
        $error("track 42 never waited at the queue head");
        errors++;
        break;
      end
    end
    cfg_read(command_address(42), status);
    if (status[1:0] !== 2'b01) begin
      $error("track 42 at the queue head reads status %h", status);
      errors++;
    end
    wait_running(42);
    cfg_read(command_address(42), status);
    if (status[1:0] !== 2'b10) begin
      $error("track 42 running reads status %h", status);
      errors++;
    end
    wait_idle(20000);
    cfg_read(command_address(42), status);
    if (status[1:0] !== 2'b00) begin
      $error("track 42 idle reads status %h", status);
      errors++;
    end
    send(42, random_y());
    wait_idle(20000);
    if (updates[42] != updates_before + 2) begin
      $error("track 42 updated %0d times, expected 2", updates[42] - updates_before);
      errors++;
    end
  endtask

  // Core reset in a write: a started job writes its word whole, one still
  // waiting is dropped
  task automatic write_reset_case();
    logic [31:0]  data;
    logic [127:0] previous;
    record_t      record_before;
    int           word;
    int           part;
    int           started;
    int           dropped;

    started = 0;
    dropped = 0;
    for (int offset = 0; offset < 8; offset++) begin
      word     = (offset * 3) % 10;
      part     = offset % 4;
      previous = sram_word(25, word);
      data     = new_part(25, word, part);
      take_snapshot();
      record_read_cycle[25] = -1;
      @(negedge clk_core);
      cfg_req   = 1'b1;
      cfg_we    = 1'b1;
      cfg_addr  = record_address(25, word, part);
      cfg_wdata = data;
      repeat (offset + 1) @(negedge clk_core);
      rst_n   = 1'b0;
      cfg_req = 1'b0;
      repeat (16) @(negedge clk_core);
      rst_n = 1'b1;
      repeat (4) @(negedge clk_core);
      if (record_read_cycle[25] >= 0) begin
        started++;
        if (sram_word(25, word) !== with_part(previous, part, data)) begin
          $error("write started before reset (offset %0d) left %h, expected %h", offset,
                 sram_word(25, word), with_part(previous, part, data));
          errors++;
        end
      end else begin
        dropped++;
        if (sram_word(25, word) !== previous) begin
          $error("write dropped by reset (offset %0d) changed the word to %h", offset, sram_word(25, word));
          errors++;
        end
      end
      check_snapshot("write in reset", 25, word);
    end
    $display("WRITE_RESET started %0d dropped %0d", started, dropped);
    if (started < 3 || dropped == 0) begin
      $error("reset offsets met %0d started and %0d waiting writes", started, dropped);
      errors++;
    end

    // Write waiting for a running track
    record_before = sram_record(26);
    send(26, random_y());
    wait_running(26);
    @(negedge clk_core);
    cfg_req   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = record_address(26, 4, 3);
    cfg_wdata = new_part(26, 4, 3);
    repeat (40) @(negedge clk_core);
    if (!track_running(26) || dut.u_cfg.cmd_pending !== 1'b1) begin
      $error("write to running track 26 did not wait");
      errors++;
    end
    rst_n   = 1'b0;
    cfg_req = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2 * 1500) @(negedge clk_core);
    compare_record("write and update dropped by reset", 26, sram_record(26), record_before);
    clear_scoreboard();
  endtask

  // A reset in a load leaves the SRAM side free at once, so an access or a
  // packet right after it takes its idle-tile cycles. A packet is queued in
  // the fifth cycle after its last beat, and its load reads SRAM A two cycles
  // later, one for the queue register and one for the start.
  task automatic load_reset_case();
    logic [31:0] value;
    int          length;

    for (int variant = 0; variant < 4; variant++) begin
      length = (variant % 2 == 0) ? 3 : 16;
      send(33, random_y());
      wait_load(33);
      repeat (2) @(negedge clk_core);
      rst_n = 1'b0;
      repeat (length) @(negedge clk_core);
      rst_n = 1'b1;
      if (variant < 2) begin
        record_read(34, 1, 2, value);
        expect_cycles($sformatf("record read after a reset of %0d cycles in a load", length), 7);
        cfg_write(command_address(35), {4'd1, 12'd0, 16'h0a00});
        expect_cycles($sformatf("initialise after a reset of %0d cycles in a load", length), 8);
      end else begin
        send(36, random_y());
        wait_last_beat(36);
        wait_idle();
        if (push_cycle[36] != last_beat_cycle[36] + 5 || load_read_cycle[36] != last_beat_cycle[36] + 7) begin
          $error("packet after a %0d-cycle reset in a load: queued %0d and loaded %0d cycles %s", length,
                 push_cycle[36] - last_beat_cycle[36], load_read_cycle[36] - last_beat_cycle[36],
                 "after its last beat, expected 5 and 7");
          errors++;
        end
      end
      wait_idle();
      clear_scoreboard();
    end
  endtask

  // A read in traffic returns the part as it stood before or after a write-back
  int read_cycles_most;

  task automatic random_record_read();
    int          track;
    int          word;
    int          part;
    logic [31:0] previous;
    logic [31:0] value;
    track    = $urandom % 64;
    word     = $urandom % 10;
    part     = $urandom % 4;
    previous = sram_part(track, word, part);
    record_read(track, word, part, value);
    if (value !== previous && value !== sram_part(track, word, part)) begin
      $error("record read %0d.%0d.%0d in traffic gave %h, SRAM held %h and %h", track, word, part, value,
             previous, sram_part(track, word, part));
      errors++;
    end
    if (cfg_cycles > 64) begin
      $error("record read in traffic took %0d cycles", cfg_cycles);
      errors++;
    end
    if (cfg_cycles > read_cycles_most) begin
      read_cycles_most = cfg_cycles;
    end
  endtask

  // The stand-in's scoreboard does not follow record writes
  task automatic record_window_cases();
    int file;
    if (standin) begin
      $display("RECORD_WINDOW cases skipped with a stand-in array");
      return;
    end
    file = $fopen(prior_name, "r");
    if (file == 0) begin
      $error("cannot read priors from '%s' (+priors=FILE)", prior_name);
      errors++;
      return;
    end
    $fclose(file);
    $readmemh(prior_name, prior_words);
    if ($isunknown(prior_words[PRIORS * 10 - 1]) || prior_words[PRIORS * 10 - 1] == '0) begin
      $error("prior file '%s' holds fewer than %0d priors", prior_name, PRIORS);
      errors++;
      return;
    end
    window_map_case();
    full_factor_case();
    write_wait_case();
    intake_order_case();
    intake_boundary_case();
    held_packet_case();
    read_no_wait_case();
    queue_head_case();
    write_reset_case();
    load_reset_case();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic initialise_all();
    logic [31:0] value;
    for (int t = 0; t < 64; t++) begin
      cfg_write(command_address(t), {4'd1, 12'd0, 16'h1000 + 16'(t * 16)});
    end
    for (int t = 0; t < 64; t++) begin
      model_param[t] = {12'(1024 + t * 8), 8'(t + 3), 8'(100 - t)};
      cfg_write(param_address(t), {4'hf, model_param[t]});
    end

    // Record layout after the command
    for (int t = 0; t < 64; t++) begin
      if (sram_word(t, 0) !== {8{16'h1000 + 16'(t * 16)}}) begin
        $error("track %0d word 0 after initialise is %h", t, sram_word(t, 0));
        errors++;
      end
      for (int w = 1; w < 10; w++) begin
        if (sram_word(t, w) !== 128'd0) begin
          $error("track %0d word %0d after initialise is %h", t, w, sram_word(t, w));
          errors++;
        end
      end
    end

    // Parameter read-back
    for (int t = 0; t < 64; t += 9) begin
      cfg_read(param_address(t), value);
      if (value !== {4'd0, model_param[t]}) begin
        $error("PARAM %0d read %h, expected %h", t, value, model_param[t]);
        errors++;
      end
    end

    // Unmapped address
    cfg_read(16'h0000, value);
    if (value !== 32'd0) begin
      $error("unmapped read gave %h", value);
      errors++;
    end
  endtask

  task automatic directed_cases();
    logic [31:0]  status;
    logic [255:0] y;
    int           held_before;

    // Observation layout in words 10 and 11
    y = random_y();
    send(40, y);
    wait_idle();
    if (sram_word(40, 10) !== y[127:0] || sram_word(40, 11) !== y[255:128]) begin
      $error("observation words of track 40 are %h %h", sram_word(40, 11), sram_word(40, 10));
      errors++;
    end

    // Second packet for a queued track is held by back-pressure
    held_before = held_cycles;
    send(10, random_y());
    send(11, random_y());
    send(12, random_y());
    send(13, random_y());
    send(12, random_y());
    send(14, random_y());
    wait_running(10);
    repeat (20) @(posedge clk_core);
    cfg_read(command_address(12), status);
    if (status[0] !== 1'b1) begin
      $error("track 12 not reported queued: %h", status);
      errors++;
    end
    wait_idle();
    if (held_cycles - held_before < 100) begin
      $error("second packet for a queued track was not held (%0d cycles)", held_cycles - held_before);
      errors++;
    end

    // Packet for a track in flight
    send(20, random_y());
    wait_running(20);
    cfg_read(command_address(20), status);
    if (status[1:0] !== 2'b10) begin
      $error("track 20 status while running is %h", status);
      errors++;
    end
    send(20, random_y());
    wait_idle();
    if (updates[20] != 2) begin
      $error("track 20 updated %0d times, expected 2", updates[20]);
      errors++;
    end

    // Parameter write on a running track takes effect at the next load
    send(30, random_y());
    wait_running(30);
    coef_free[30] = 1'b1;
    cfg_write(param_address(30), {4'd0, 12'h7ff, 16'h2233});
    wait_idle();
    if (last_coef[30] !== model_param[30][27:16]) begin
      $error("running track 30 returned coefficient %h, expected the old %h", last_coef[30], model_param[30][27:16]);
      errors++;
    end
    if (dut.u_srams.u_sram_par.u_mem.mem[30] !== {12'h7ff, 16'h2233}) begin
      $error("PARAM write on a running track lost");
      errors++;
    end
    model_param[30] = {12'h7ff, 16'h2233};
    coef_free[30]   = 1'b0;
    send(30, random_y());
    wait_idle();
    if (last_coef[30] !== 12'h7ff) begin
      $error("track 30 returned coefficient %h after the PARAM write", last_coef[30]);
      errors++;
    end

    // Initialise command on a running track waits for its write-back, and a
    // packet for the track sent meanwhile is held until the command is done.
    send(50, random_y());
    wait_running(50);
    command_track   = 50;
    command_waiting = 1'b1;
    fork
      begin
        repeat (30) @(posedge clk_core);
        send(50, random_y());
      end
    join_none
    cfg_write(command_address(50), {4'd1, 12'd0, 16'h0777});
    if (track_running(50) || dut.queued[50]) begin
      $error("initialise command acknowledged while track 50 busy");
      errors++;
    end
    wait_idle();

    // Initialise command on a queued track
    send(1, random_y());
    send(2, random_y());
    send(3, random_y());
    send(51, random_y());
    wait_running(1);
    repeat (40) @(posedge clk_core);
    command_track   = 51;
    command_waiting = 1'b1;
    cfg_write(command_address(51), {4'd1, 12'd0, 16'h0555});
    wait_idle();

    // Other command codes are ignored
    cfg_write(command_address(52), {4'd2, 12'd0, 16'h0999});
    if (sram_word(52, 0) !== {8{16'h1000 + 16'(52 * 16)}}) begin
      $error("command code 2 changed track 52");
      errors++;
    end
  endtask

  task automatic clear_scoreboard();
    for (int t = 0; t < 64; t++) begin
      events[t].delete();
      model_known[t] = 1'b0;
      updates[t]     = 0;
    end
    ret_expected.delete();
  endtask

  // A core reset alone: the ports stop while it is asserted, a command that
  // has started still writes its whole record, and queued work is dropped.
  task automatic reset_case();
    logic [31:0] value;
    int          wait_cycles;

    // Command interrupted by reset while it writes. The record is first
    // updated so that every word changes.
    send(60, random_y());
    wait_idle();
    @(posedge clk_core);
    cfg_req   <= 1'b1;
    cfg_we    <= 1'b1;
    cfg_addr  <= command_address(60);
    cfg_wdata <= {4'd1, 12'd0, 16'h0abc};
    do begin
      @(negedge clk_core);
    end while (dut.u_sched.start_cmd !== 1'b1);
    @(posedge clk_core);
    rst_n   <= 1'b0;
    cfg_req <= 1'b0;
    repeat (2) @(posedge clk_core);
    repeat (6) begin
      @(negedge clk_core);
      if (obs_ready !== 1'b0 || ret_valid !== 1'b0 || cfg_ack !== 1'b0) begin
        $error("port active in reset: obs_ready %b ret_valid %b cfg_ack %b", obs_ready, ret_valid, cfg_ack);
        errors++;
      end
    end
    rst_n <= 1'b1;
    for (int w = 0; w < 10; w++) begin
      if (sram_word(60, w) !== ((w == 0) ? {8{16'h0abc}} : 128'd0)) begin
        $error("command interrupted by reset left track 60 word %0d at %h", w, sram_word(60, w));
        errors++;
      end
    end

    // Write-back interrupted by reset: it still writes all ten words, and
    // its return is dropped
    send(61, random_y());
    do begin
      @(negedge clk_core);
    end while (!(dut.u_sched.wb_busy === 1'b1 && dut.u_sched.wb_count == 4'd3));
    @(posedge clk_core);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk_core);
    rst_n <= 1'b1;
    if (updates[61] != 1) begin
      $error("write-back interrupted by reset did not finish");
      errors++;
    end
    repeat (4) @(negedge clk_core);
    if (ret_valid !== 1'b0 || ret_expected.size() != 0) begin
      $error("write-back interrupted by reset sent a return");
      errors++;
    end

    // Reset in mid-traffic, with an access in the first cycle after it ends
    for (int i = 0; i < 8; i++) begin
      send($urandom % 64, random_y());
    end
    stall_percent = 30;
    wait_cycles = 200 + $urandom % 1500;
    repeat (wait_cycles) @(posedge clk_core);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk_core);
    tx_queue.delete();
    rst_n <= 1'b1;
    clear_scoreboard();
    cfg_read(param_address(5), value);
    if (value !== {4'd0, model_param[5]}) begin
      $error("PARAM read after reset gave %h", value);
      errors++;
    end
    stall_percent = 0;

    // Records are whole again after a fresh initialise
    for (int t = 0; t < 64; t++) begin
      cfg_write(command_address(t), {4'd1, 12'd0, 16'h0800 + 16'(t)});
    end
    send(33, random_y());
    wait_idle();
  endtask

  task automatic random_phase();
    int sent;
    int track;
    gap_percent   = 30;
    stall_percent = 20;
    sent = 0;
    while (sent < random_packets) begin
      if (tx_queue.size() < 4) begin
        track = $urandom % 16;
        if (($urandom % 4) == 0) begin
          track = $urandom % 64;
        end
        send(track, random_y());
        sent++;
      end
      if (($urandom % 200) == 0) begin
        track = $urandom % 16;
        cfg_write(command_address(track), {4'd1, 12'd0, 16'($urandom)});
      end
      if (($urandom % 100) == 0) begin
        random_record_read();
      end
      if (!standin && ($urandom % 1000) == 0) begin
        write_prior($urandom % 16, $urandom % PRIORS, 1'b0);
      end
      @(posedge clk_core);
    end
    wait_idle();
    $display("RECORD_READS most %0d cycles in traffic", read_cycles_most);
  endtask

  task automatic latency_case();
    send(7, random_y());
    wait_idle();
    $display("LATENCY_CYCLES %0d FOLD %0d", latency_cycles, kfp_pkg::FOLD);
  endtask

  initial begin
    standin        = $test$plusargs("standin");
    latency_mode   = $test$plusargs("latency");
    random_packets = 400;
    seed           = 1;
    log_file       = 0;
    void'($value$plusargs("packets=%d", random_packets));
    void'($value$plusargs("seed=%d", seed));
    prior_name = "";
    void'($value$plusargs("priors=%s", prior_name));
    if ($value$plusargs("log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
    end
    void'($urandom(seed));

    errors          = 0;
    cycle           = 0;
    gap_percent     = 0;
    stall_percent   = 0;
    stall_burst     = 0;
    command_waiting = 1'b0;
    return_hold     = 1'b0;
    cfg_limit       = 400000;
    watch_track     = -1;
    read_cycles_most = 0;
    latency_start   = 0;
    latency_cycles  = 0;
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    cfg_req         = 1'b0;
    cfg_we          = 1'b0;
    cfg_addr        = '0;
    cfg_wdata       = '0;
    full_loads      = 0;
    intake_ahead    = 0;
    for (int t = 0; t < 64; t++) begin
      model_known[t]        = 1'b0;
      coef_free[t]          = 1'b0;
      updates[t]            = 0;
      loads_of[t]           = 0;
      writebacks_of[t]      = 0;
      intake_blocked[t]     = 0;
      writeback_cycle[t]    = -1;
      observation_cycle[t]  = -1;
      record_read_cycle[t]  = -1;
      record_write_cycle[t] = -1;
      last_beat_cycle[t]    = -1;
      push_cycle[t]         = -1;
      load_read_cycle[t]    = -1;
    end

    repeat (10) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk_core);
    if ($isunknown({obs_ready, ret_valid, cfg_ack, scan_out})) begin
      $error("control output unknown after reset");
      errors++;
    end

    initialise_all();
    if (latency_mode) begin
      latency_case();
    end else begin
      directed_cases();
      record_window_cases();
      reset_case();
      random_phase();
    end
    check_records();

    if (log_file != 0) begin
      $fclose(log_file);
    end
    $display("RESULT commits %0d inits %0d returns %0d full-factor loads %0d errors %0d", commits, inits,
             returns, full_loads, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000_000;
    $error("watchdog expired");
    $fatal(1, "FAIL");
  end

endmodule
