// ---------------------------------------------------------------------------
// kfp_pred_tb.sv : unit testbench of the predictor partition
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module kfp_pred_tb;

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  localparam int MAX_RETURNS = 64;
  localparam int BEATS       = 32;
  localparam int PERIOD      = 943;

  logic [275:0]   returns_mem [MAX_RETURNS];
  logic [137:0]   beats_mem   [MAX_RETURNS * BEATS];
  logic [63:0]    beams_mem   [256];
  logic [31:0]    config_mem  [2];

  string prefix;
  int    n_returns;
  int    seed;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   ret_valid = '0;
  logic [3:0]   ret_ready;
  logic [255:0] ret_state [4];
  logic [5:0]   ret_track [4];
  logic [11:0]  ret_coef  [4];
  logic [2:0]   symbols = 3'd0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_last;
  logic [127:0] out_data;
  logic [8:0]   out_user;
  logic [15:0]  scan_out;

  always #(PERIOD / 2) clk = !clk;

  kfp_pred u_dut (
    .clk_core         (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .ret0_valid       (ret_valid[0]),
    .ret0_ready       (ret_ready[0]),
    .ret0_state       (ret_state[0]),
    .ret0_track       (ret_track[0]),
    .ret0_coef        (ret_coef[0]),
    .ret1_valid       (ret_valid[1]),
    .ret1_ready       (ret_ready[1]),
    .ret1_state       (ret_state[1]),
    .ret1_track       (ret_track[1]),
    .ret1_coef        (ret_coef[1]),
    .ret2_valid       (ret_valid[2]),
    .ret2_ready       (ret_ready[2]),
    .ret2_state       (ret_state[2]),
    .ret2_track       (ret_track[2]),
    .ret2_coef        (ret_coef[2]),
    .ret3_valid       (ret_valid[3]),
    .ret3_ready       (ret_ready[3]),
    .ret3_state       (ret_state[3]),
    .ret3_track       (ret_track[3]),
    .ret3_coef        (ret_coef[3]),
    .symbols_per_slot (symbols),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_user         (out_user)
  );

  // -------------------------------------------------------------------------
  // Cycle count and failures
  // -------------------------------------------------------------------------
  longint cycle = 0;
  int     failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Configuration bus
  // -------------------------------------------------------------------------
  // Stimulus changes and handshake inputs are sampled at the falling edge,
  // away from the edge at which the design samples them.
  semaphore cfg_lock = new(1);
  logic     cfg_outstanding = 1'b0;
  longint   cfg_raised = 0;

  // Hold the request for two cycles after the acknowledge, as the top's port
  // does. A slave that goes idle before the request falls answers twice only
  // with this timing.
  task automatic cfg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    cfg_lock.get(1);
    @(negedge clk);
    cfg_outstanding = 1'b1;
    cfg_raised = cycle;
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= wdata;
    do begin
      @(negedge clk);
    end while (!cfg_ack);
    rdata = cfg_rdata;
    repeat (2) @(negedge clk);
    cfg_req <= 1'b0;
    @(negedge clk);
    cfg_lock.put(1);
  endtask

  // One acknowledge a request, never one without a request. The slave
  // registers the request, so an acknowledge less than two cycles after the
  // rise cannot belong to it.
  always @(posedge clk) begin
    if (cfg_ack) begin
      if (!cfg_outstanding || cycle - cfg_raised < 2) begin
        fail("cfg_ack without a request");
      end
      cfg_outstanding = 1'b0;
    end
  end

  task automatic write_beams(input int track, input logic [63:0] word);
    logic [31:0] unused;
    cfg_access(1'b1, 16'h2000 + 16'(2 * track), word[31:0], unused);
    cfg_access(1'b1, 16'h2001 + 16'(2 * track), word[63:32], unused);
  endtask

  task automatic check_beams(input int track);
    logic [31:0] low;
    logic [31:0] high;
    cfg_access(1'b0, 16'h2000 + 16'(2 * track), 32'd0, low);
    cfg_access(1'b0, 16'h2001 + 16'(2 * track), 32'd0, high);
    if ({high, low} !== beams_mem[track]) begin
      fail($sformatf("BEAMS of track %0d read %016h, expected %016h", track, {high, low},
                     beams_mem[track]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Return ports
  // -------------------------------------------------------------------------
  longint accept_cycle [MAX_RETURNS];
  int     port_count   [4];
  int     port_list    [4][MAX_RETURNS];

  task automatic send_return(input int index, input int gap);
    int port;
    port = int'(returns_mem[index][275:274]);
    repeat (gap + 1) @(negedge clk);
    ret_valid[port] <= 1'b1;
    ret_state[port] <= returns_mem[index][255:0];
    ret_track[port] <= returns_mem[index][273:268];
    ret_coef[port] <= returns_mem[index][267:256];
    while (!ret_ready[port]) begin
      @(negedge clk);
    end
    accept_cycle[index] = cycle;
    @(negedge clk);
    ret_valid[port] <= 1'b0;
    ret_state[port] <= 'x;
  endtask

  task automatic drive_port(input int port, input int first);
    for (int item = first; item < port_count[port]; item++) begin
      send_return(port_list[port][item], $urandom_range(0, 40));
    end
  endtask

  // -------------------------------------------------------------------------
  // Output monitor
  // -------------------------------------------------------------------------
  // Packets of one track come out in the order of its returns.
  int     track_queue   [256][$];
  int     packets       = 0;
  int     beat_count    = 0;
  int     current       = -1;
  longint last_cycle    [MAX_RETURNS];
  int     done_order    [MAX_RETURNS];

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count = 0;
      current = -1;
    end else if (out_valid && out_ready) begin
      logic [137:0] got;
      logic [137:0] expected;
      got = {out_last, out_user, out_data};
      if (beat_count == 0) begin
        if (track_queue[out_user[7:0]].size() == 0) begin
          fail($sformatf("packet for track %0d with no return left", out_user[7:0]));
          current = -1;
        end else begin
          current = track_queue[out_user[7:0]].pop_front();
        end
      end
      if (current >= 0) begin
        expected = beats_mem[current * BEATS + beat_count];
        if (got !== expected) begin
          fail($sformatf("return %0d beat %0d: got %035h expected %035h", current, beat_count,
                         got, expected));
        end
      end
      beat_count = (beat_count + 1) % BEATS;
      if (beat_count == 0) begin
        if (current >= 0) begin
          last_cycle[current] = cycle;
          done_order[packets] = current;
        end
        packets++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Coverage of the contention cases
  // -------------------------------------------------------------------------
  int buffer_full_cycles = 0;
  int port_wait_cycles   = 0;
  int contention_cycles  = 0;
  int cfg_held_cycles    = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!u_dut.u_outbuf.space) begin
        buffer_full_cycles++;
      end
      if (|(ret_valid & ~ret_ready)) begin
        port_wait_cycles++;
      end
      if ($countones(ret_valid) >= 2) begin
        contention_cycles++;
      end
      if (u_dut.u_basis.cfg_request && u_dut.u_basis.beam_read) begin
        cfg_held_cycles++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Power products
  // -------------------------------------------------------------------------
  // Count them inside the transition unit. A product beyond a^2N would be
  // lost in the power registers, so the ports never show it.
  int power_products = 0;
  int power_expected;

  always_comb begin
    case (symbols)
      3'd2, 3'd3 : power_expected = int'(symbols);
      3'd4       : power_expected = 3;
      3'd5, 3'd6 : power_expected = 4;
      3'd7       : power_expected = 5;
      default    : power_expected = 1;
    endcase
  end

  always @(posedge clk) begin
    if (!u_dut.u_transition.rst_n || u_dut.u_transition.start) begin
      power_products = 0;
    end else if (u_dut.u_transition.product_done) begin
      power_products++;
    end else if (u_dut.u_transition.job_valid && u_dut.u_transition.mac_take) begin
      if (power_products != power_expected) begin
        fail($sformatf("%0d power products for track %0d, expected %0d", power_products,
                       u_dut.u_transition.job_track, power_expected));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ports during reset
  // -------------------------------------------------------------------------
  // The partition registers rst_n once, so the ports are quiet from the
  // second cycle of reset on.
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2 && (ret_ready !== 4'b0 || out_valid !== 1'b0 || cfg_ack !== 1'b0)) begin
        fail($sformatf("port active in reset: ready %b out_valid %b cfg_ack %b", ret_ready,
                       out_valid, cfg_ack));
      end
    end else begin
      reset_cycles = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Output back-pressure
  // -------------------------------------------------------------------------
  // mode 0: always ready, 1: random, 2: stalled
  int ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0       : out_ready <= 1'b1;
      1       : out_ready <= ($urandom_range(0, 99) < 45);
      default : out_ready <= 1'b0;
    endcase
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    longint      latency;
    int          steady_first;
    int          steady_count;
    real         per_track;

    if (!$value$plusargs("case=%s", prefix)) begin
      $fatal(1, "no +case=PREFIX given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({prefix, "_returns.hex"}, returns_mem);
    $readmemh({prefix, "_beats.hex"}, beats_mem);
    $readmemh({prefix, "_beams.hex"}, beams_mem);
    $readmemh({prefix, "_config.hex"}, config_mem);
    symbols = config_mem[0][2:0];
    n_returns = int'(config_mem[1]);
    if (n_returns < 8 || n_returns > MAX_RETURNS) begin
      $fatal(1, "bad return count %0d in %s_config.hex", n_returns, prefix);
    end

    for (int port = 0; port < 4; port++) begin
      port_count[port] = 0;
    end
    for (int index = 0; index < n_returns; index++) begin
      int port;
      int track;
      port = int'(returns_mem[index][275:274]);
      track = int'(returns_mem[index][273:268]) * 4 + port;
      port_list[port][port_count[port]] = index;
      port_count[port]++;
      track_queue[track].push_back(index);
      last_cycle[index] = -1;
    end

    // reset
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // beam indices, read-back and an unmapped address
    for (int track = 0; track < 256; track++) begin
      write_beams(track, beams_mem[track]);
    end
    check_beams(0);
    check_beams(255);
    cfg_access(1'b0, 16'h0001, 32'd0, value);
    if (value !== 32'd0) begin
      fail($sformatf("unmapped read gave %08h", value));
    end
    cfg_access(1'b1, 16'h2200, 32'hFFFF_FFFF, value);
    check_beams(0);

    // latency of one return on an idle partition
    ready_mode = 0;
    send_return(port_list[0][0], 0);
    wait (last_cycle[port_list[0][0]] >= 0);
    latency = last_cycle[port_list[0][0]] - accept_cycle[port_list[0][0]];
    $display("FIGURE pred_latency_cycles %0d", latency);

    // all ports, random then stalled output, configuration traffic alongside
    ready_mode = 1;
    fork
      drive_port(0, 1);
      drive_port(1, 0);
      drive_port(2, 0);
      drive_port(3, 0);
      begin
        // Rewrite words with their own value, timed so that some accesses
        // meet the pipeline's read at the end of horizon 1.
        for (int access = 0; access < 24; access++) begin
          int track;
          track = $urandom_range(0, 255);
          do begin
            @(posedge clk);
          end while (packets < n_returns
                     && !(u_dut.u_mac.active && !u_dut.u_mac.horizon && u_dut.u_mac.pair == 5'd31
                          && u_dut.u_mac.beam == 3'(access % 8)));
          write_beams(track, beams_mem[track]);
          check_beams(track);
        end
      end
      begin
        repeat (3000) @(posedge clk);
        ready_mode = 2;
        repeat (6000) @(posedge clk);
        ready_mode = 0;
      end
    join

    fork
      begin
        wait (packets == n_returns);
      end
      begin
        repeat (40 * 600) @(posedge clk);
        fail($sformatf("time-out with %0d of %0d packets", packets, n_returns));
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk);

    // steady state: the last packets, when every port had work waiting
    steady_first = n_returns / 2;
    steady_count = n_returns - 1 - steady_first;
    if (n_returns >= 32) begin
      per_track = real'(last_cycle[done_order[n_returns - 1]]
                        - last_cycle[done_order[steady_first]]) / real'(steady_count);
      $display("FIGURE pred_cycles_per_track %0.1f", per_track);
    end

    // reset in mid-track, then a return and an access in the first cycle after it
    begin
      int index;
      int track;
      index = port_list[1][0];
      track = int'(returns_mem[index][273:268]) * 4 + 1;
      track_queue[track].push_back(index);
      send_return(index, 0);
      repeat (400) @(negedge clk);
      rst_n <= 1'b0;
      repeat (4) @(negedge clk);
      track_queue[track].delete();
      track_queue[track].push_back(index);
      last_cycle[index] = -1;
      rst_n <= 1'b1;
      fork
        send_return(index, 0);
        check_beams(track);
      join
      fork
        begin
          wait (last_cycle[index] >= 0);
        end
        begin
          repeat (2000) @(posedge clk);
          fail("no packet after the reset");
        end
      join_any
      disable fork;
      repeat (50) @(posedge clk);
    end

    $display("FIGURE pred_buffer_full_cycles %0d", buffer_full_cycles);
    $display("FIGURE pred_port_wait_cycles %0d", port_wait_cycles);
    $display("FIGURE pred_port_contention_cycles %0d", contention_cycles);
    $display("FIGURE pred_cfg_held_cycles %0d", cfg_held_cycles);
    if (n_returns >= 32) begin
      if (buffer_full_cycles == 0 || port_wait_cycles == 0 || contention_cycles == 0
          || cfg_held_cycles == 0) begin
        fail("a contention case was not reached");
      end
    end

    for (int index = 0; index < n_returns; index++) begin
      if (last_cycle[index] < 0) begin
        fail($sformatf("return %0d never came out", index));
      end
    end
    for (int track = 0; track < 256; track++) begin
      if (track_queue[track].size() != 0) begin
        fail($sformatf("track %0d still expects %0d packets", track, track_queue[track].size()));
      end
    end

    if (failures == 0) begin
      $display("PASS %s: %0d packets, %0d beats compared", prefix, packets, packets * BEATS);
    end else begin
      $display("FAIL %s: %0d failures", prefix, failures);
      $fatal(1, "predictor unit test failed");
    end
    $finish;
  end

endmodule
