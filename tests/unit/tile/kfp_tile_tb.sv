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

  task automatic cfg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk_core);
    cfg_req   <= 1'b1;
    cfg_we    <= we;
    cfg_addr  <= addr;
    cfg_wdata <= wdata;
    do begin
      @(negedge clk_core);
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    @(posedge clk_core);
    cfg_req   <= 1'b0;
    cfg_wdata <= 32'hx;
    repeat (2) @(posedge clk_core);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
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

  // ---------------------------------------------------------------------------
  // Return sink
  // ---------------------------------------------------------------------------

  int           stall_percent;
  int           stall_burst;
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
        ret_ready <= ($urandom % 100) >= stall_percent;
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
    if (dut.u_srams.cmd_en_a && dut.u_srams.cmd_addr[1:0] == 2'd0) begin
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

  function automatic bit tile_idle();
    return tx_queue.size() == 0 && !tx_active && !obs_valid
        && dut.u_intake.state == dut.u_intake.COLLECT && !dut.u_intake.beat_valid
        && !dut.u_queue.head_valid && dut.u_sched.slot_busy == 2'b00 && !ret_valid;
  endfunction

  task automatic wait_idle();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 20) begin
      @(negedge clk_core);
      quiet = tile_idle() ? quiet + 1 : 0;
      limit++;
      if (limit > 2000000) begin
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
      @(posedge clk_core);
    end
    wait_idle();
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
    for (int t = 0; t < 64; t++) begin
      model_known[t] = 1'b0;
      coef_free[t]   = 1'b0;
      updates[t]     = 0;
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
      reset_case();
      random_phase();
    end
    check_records();

    if (log_file != 0) begin
      $fclose(log_file);
    end
    $display("RESULT commits %0d inits %0d returns %0d errors %0d", commits, inits, returns, errors);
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
