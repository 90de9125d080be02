// ---------------------------------------------------------------------------
// kfp_tile_sched.sv : slot scheduler, load, write-back and commands
// ---------------------------------------------------------------------------

module kfp_tile_sched (
  input  logic         clk,
  input  logic         rst_n,

  // pending queue
  input  logic         head_valid,
  input  logic         head_more,
  input  logic [5:0]   head_track,
  input  logic [63:0]  queued,
  output logic         pop,
  output logic         requeue,

  // initialise command and record access
  input  logic         cmd_pending,
  input  logic [1:0]   cmd_kind,
  input  logic [5:0]   cmd_track,
  input  logic [3:0]   cmd_word,
  input  logic [1:0]   cmd_part,
  input  logic [31:0]  cmd_data,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,

  // intake
  input  logic         intake_busy,
  input  logic [5:0]   intake_track,

  // status
  output logic         load_active,
  output logic [5:0]   load_track,
  output logic [1:0]   slot_busy,
  output logic [5:0]   slot_track_0,
  output logic [5:0]   slot_track_1,

  // array
  output logic         wr_en,
  output logic         wr_slot,
  output logic [3:0]   wr_word,
  output logic [127:0] wr_data,
  output logic         par_en,
  output logic         par_slot,
  output logic [27:0]  par_data,
  output logic         rd_slot,
  output logic [3:0]   rd_word,
  input  logic [127:0] rd_data,
  output logic         run_start,
  output logic         run_slot,
  input  logic         run_done,

  // SRAM write-back port
  output logic         wb_en_a,
  output logic         wb_en_b,
  output logic         wb_en_c,
  output logic [7:0]   wb_addr,
  output logic [127:0] wb_wdata,

  // SRAM load port
  output logic         load_en_a,
  output logic         load_en_b,
  output logic         load_en_c,
  output logic [7:0]   load_addr,
  output logic         load_par_en,
  output logic [5:0]   load_par_addr,
  input  logic [127:0] rdata_a,
  input  logic [127:0] rdata_b,
  input  logic [127:0] rdata_c,
  input  logic [27:0]  rdata_par,

  // SRAM command port
  output logic         cmd_en_a,
  output logic         cmd_en_b,
  output logic         cmd_en_c,
  output logic         cmd_we,
  output logic [7:0]   cmd_addr,
  output logic [127:0] cmd_wdata_a,
  output logic [127:0] cmd_wdata_bc,

  // return register
  input  logic         ret_busy,
  output logic         ret_load_low,
  output logic         ret_load_high,
  output logic [127:0] ret_word,
  output logic [5:0]   ret_track,
  output logic [11:0]  ret_coef
);

  localparam logic [1:0] KIND_INIT  = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  typedef enum logic [2:0] {
    FREE,
    LOADING,
    READY,
    RUNNING,
    DONE,
    WRITING
  } slot_state_t;

  slot_state_t  slot_state [0:1];
  logic [5:0]   slot_track [0:1];
  logic [11:0]  slot_coef  [0:1];

  logic         load_busy;
  logic [3:0]   load_count;
  logic         load_slot;
  logic         read_valid;
  logic [3:0]   read_word;
  logic         read_par;
  logic         write_valid;
  logic [3:0]   write_word;
  logic [127:0] write_data;
  logic         param_valid;
  logic [27:0]  param_data;

  logic [10:0]  wb_phase;
  logic         wb_busy;
  logic [3:0]   wb_count;
  logic         wb_drop;
  logic         wb_slot;
  logic         wb_valid;
  logic [3:0]   wb_word;
  logic [127:0] wb_data;

  logic [3:0]   cmd_phase;
  logic [1:0]   cmd_kind_q;
  logic [5:0]   cmd_track_q;
  logic [3:0]   cmd_word_q;
  logic [1:0]   cmd_part_q;
  logic [31:0]  cmd_data_q;
  logic [1:0]   word_select;
  logic [127:0] word_read;
  logic         cmd_waits;

  logic         array_running;
  logic         run_start_q;
  logic         run_slot_q;

  logic         engine_busy;
  logic         any_free;
  logic         free_slot;
  logic         any_done;
  logic         done_slot;
  logic         any_ready;
  logic         ready_slot;
  logic         head_in_slot;
  logic         cmd_in_slot;
  logic         start_wb;
  logic         start_load;
  logic         start_cmd;

  // ---------------------------------------------------------------------------
  // Job selection
  // ---------------------------------------------------------------------------

  assign engine_busy = load_busy || wb_busy || (cmd_phase != 4'd0);

  assign any_free   = (slot_state[0] == FREE) || (slot_state[1] == FREE);
  assign free_slot  = (slot_state[0] != FREE);
  assign any_done   = (slot_state[0] == DONE) || (slot_state[1] == DONE);
  assign done_slot  = (slot_state[0] != DONE);
  assign any_ready  = (slot_state[0] == READY) || (slot_state[1] == READY);
  assign ready_slot = (slot_state[0] != READY);

  assign head_in_slot = ((slot_state[0] != FREE) && (slot_track[0] == head_track))
                     || ((slot_state[1] != FREE) && (slot_track[1] == head_track));
  assign cmd_in_slot  = ((slot_state[0] != FREE) && (slot_track[0] == cmd_track))
                     || ((slot_state[1] != FREE) && (slot_track[1] == cmd_track));

  // Write-back first, then load, then a waiting initialise command.
  // A queued track that still holds a slot is moved to the tail, so it is
  // never loaded again before its write-back ends.
  assign start_wb   = rst_n && !engine_busy && any_done && !ret_busy;
  assign start_load = rst_n && !engine_busy && !start_wb && any_free && head_valid && !head_in_slot;
  assign requeue    = rst_n && !engine_busy && !start_wb && any_free && head_valid && head_in_slot && head_more;
  // A record read never waits for its track. An initialise command or a
  // record write waits until the track is neither queued nor in a slot, and
  // a write also for a packet that the intake took before it.
  assign cmd_waits  = (cmd_kind != KIND_READ)
                   && (queued[cmd_track] || cmd_in_slot
                       || (cmd_kind == KIND_WRITE && intake_busy && intake_track == cmd_track));
  assign start_cmd  = rst_n && !engine_busy && !start_wb && !start_load && cmd_pending && !cmd_waits;
  assign pop        = start_load;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state[0] <= FREE;
      slot_state[1] <= FREE;
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (slot_state[s])
          FREE: begin
            if (start_load && free_slot == s[0]) begin
              slot_state[s] <= LOADING;
            end
          end
          LOADING: begin
            if (write_valid && write_word == 4'd11) begin
              slot_state[s] <= READY;
            end
          end
          READY: begin
            if (!array_running && ready_slot == s[0]) begin
              slot_state[s] <= RUNNING;
            end
          end
          RUNNING: begin
            if (run_done && array_running && run_slot_q == s[0]) begin
              slot_state[s] <= DONE;
            end
          end
          DONE: begin
            if (start_wb && done_slot == s[0]) begin
              slot_state[s] <= WRITING;
            end
          end
          WRITING: begin
            if (wb_phase[10]) begin
              slot_state[s] <= FREE;
            end
          end
          default: begin
            slot_state[s] <= FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      slot_track[free_slot] <= head_track;
    end
    if (read_par) begin
      slot_coef[load_slot] <= rdata_par[27:16];
    end
  end

  assign slot_busy[0] = (slot_state[0] != FREE);
  assign slot_busy[1] = (slot_state[1] != FREE);
  assign slot_track_0 = slot_track[0];
  assign slot_track_1 = slot_track[1];

  // ---------------------------------------------------------------------------
  // Load
  // ---------------------------------------------------------------------------

  // One word a cycle, words 0 to 11, SRAM A then B then C. The job lasts
  // until word 11 is written into the slot, two cycles after its read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy  <= 1'b0;
      load_count <= '0;
    end else if (start_load) begin
      load_busy  <= 1'b1;
      load_count <= '0;
    end else if (load_busy) begin
      load_count <= load_count + 4'd1;
      if (load_count == 4'd13) begin
        load_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      load_slot  <= free_slot;
      load_track <= head_track;
    end
  end

  assign load_active   = load_busy;
  assign load_en_a     = load_busy && (load_count[3:2] == 2'd0);
  assign load_en_b     = load_busy && (load_count[3:2] == 2'd1);
  assign load_en_c     = load_busy && (load_count[3:2] == 2'd2);
  assign load_addr     = {load_track, load_count[1:0]};
  assign load_par_en   = load_busy && (load_count == 4'd0);
  assign load_par_addr = load_track;

  // Read data and parameters are registered before the slot write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_par    <= 1'b0;
      write_valid <= 1'b0;
      param_valid <= 1'b0;
    end else begin
      read_valid  <= load_busy && (load_count < 4'd12);
      read_par    <= load_par_en;
      write_valid <= read_valid;
      param_valid <= read_par;
    end
  end

  // The same word register serves a record access in its phase 1, since the
  // SRAM side runs one job at a time. A record write merges its part here.
  always_comb begin
    word_select = cmd_phase[1] ? cmd_word_q[3:2] : read_word[3:2];
    case (word_select)
      2'd0:    word_read = rdata_a;
      2'd1:    word_read = rdata_b;
      default: word_read = rdata_c;
    endcase
  end

  always_ff @(posedge clk) begin
    read_word  <= load_count;
    write_word <= read_word;
    param_data <= rdata_par;
    for (int part = 0; part < 4; part++) begin
      if (cmd_phase[1] && cmd_kind_q == KIND_WRITE && cmd_part_q == 2'(part)) begin
        write_data[32*part +: 32] <= cmd_data_q;
      end else begin
        write_data[32*part +: 32] <= word_read[32*part +: 32];
      end
    end
  end

  assign wr_en    = write_valid;
  assign wr_slot  = load_slot;
  assign wr_word  = write_word;
  assign wr_data  = write_data;
  assign par_en   = param_valid;
  assign par_slot = load_slot;
  assign par_data = param_data;

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_running <= 1'b0;
      run_start_q   <= 1'b0;
      run_slot_q    <= 1'b0;
    end else begin
      run_start_q <= 1'b0;
      if (!array_running && any_ready) begin
        array_running <= 1'b1;
        run_start_q   <= 1'b1;
        run_slot_q    <= ready_slot;
      end else if (array_running && run_done) begin
        array_running <= 1'b0;
      end
    end
  end

  assign run_start = run_start_q;
  assign run_slot  = run_slot_q;

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  // Words 0 to 9 are read from the slot one a cycle and written to SRAM one
  // cycle later. Words 8 and 9 also fill the return register.
  //
  // The phase register and the write pipeline have no reset on purpose. A
  // write-back that has started runs to the end even when the core reset
  // asserts, so a record is never left partly updated. The slot data in the
  // array has no reset, so it stays valid meanwhile. Reset holds start_wb
  // low, so the register clears within eleven cycles, and a write-back that
  // saw the reset fills no return.
  always_ff @(posedge clk) begin
    wb_phase <= {wb_phase[9:0], start_wb};
    wb_valid <= (wb_phase[9:0] != 10'd0);
    wb_word  <= wb_count;
    wb_data  <= rd_data;
  end

  always_comb begin
    wb_count = 4'd0;
    for (int c = 1; c < 11; c++) begin
      if (wb_phase[c]) begin
        wb_count = 4'(c);
      end
    end
  end

  assign wb_busy = (wb_phase != 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_drop <= 1'b1;
    end else if (start_wb) begin
      wb_drop <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_wb) begin
      wb_slot <= done_slot;
    end
  end

  assign rd_slot  = wb_slot;
  assign rd_word  = (wb_count > 4'd9) ? 4'd9 : wb_count;

  assign wb_en_a  = wb_valid && (wb_word[3:2] == 2'd0);
  assign wb_en_b  = wb_valid && (wb_word[3:2] == 2'd1);
  assign wb_en_c  = wb_valid && (wb_word[3:2] == 2'd2);
  assign wb_addr  = {slot_track[wb_slot], wb_word[1:0]};
  assign wb_wdata = wb_data;

  assign ret_load_low  = wb_valid && (wb_word == 4'd8) && !wb_drop;
  assign ret_load_high = wb_valid && (wb_word == 4'd9) && !wb_drop;
  assign ret_word      = wb_data;
  assign ret_track     = slot_track[wb_slot];
  assign ret_coef      = slot_coef[wb_slot];

  // ---------------------------------------------------------------------------
  // Initialise command and record access
  // ---------------------------------------------------------------------------

  // The phase register and the job's operands have no reset on purpose. A
  // job that has started runs to the end even when the core reset asserts,
  // so a record is initialised or a word written completely or not at all.
  // Reset holds start_cmd low, so the register clears within four cycles.
  always_ff @(posedge clk) begin
    cmd_phase <= {cmd_phase[2:0], start_cmd};
  end

  always_ff @(posedge clk) begin
    if (start_cmd) begin
      cmd_kind_q  <= cmd_kind;
      cmd_track_q <= cmd_track;
      cmd_word_q  <= cmd_word;
      cmd_part_q  <= cmd_part;
      cmd_data_q  <= cmd_data;
    end
  end

  // Record word of the access, in the load's word register during phase 2
  always_comb begin
    case (cmd_part_q)
      2'd0:    cmd_rdata = write_data[31:0];
      2'd1:    cmd_rdata = write_data[63:32];
      2'd2:    cmd_rdata = write_data[95:64];
      default: cmd_rdata = write_data[127:96];
    endcase
  end

  // An initialise command writes words w, w+4 and w+8 of one address in
  // parallel. A record access reads its word in phase 0 and a write writes
  // it back in phase 2.
  always_comb begin
    cmd_en_a     = 1'b0;
    cmd_en_b     = 1'b0;
    cmd_en_c     = 1'b0;
    cmd_we       = 1'b1;
    cmd_addr     = {cmd_track_q, 2'd0};
    cmd_wdata_a  = '0;
    cmd_wdata_bc = '0;
    if (cmd_kind_q == KIND_INIT) begin
      cmd_en_a = (cmd_phase != 4'd0);
      cmd_en_b = (cmd_phase != 4'd0);
      cmd_en_c = cmd_phase[0] || cmd_phase[1];
      if (cmd_phase[0]) begin
        cmd_wdata_a = {8{cmd_data_q[15:0]}};
      end
      if (cmd_phase[1]) begin
        cmd_addr[1:0] = 2'd1;
      end
      if (cmd_phase[2]) begin
        cmd_addr[1:0] = 2'd2;
      end
      if (cmd_phase[3]) begin
        cmd_addr[1:0] = 2'd3;
      end
    end else begin
      cmd_we        = cmd_phase[2];
      cmd_addr[1:0] = cmd_word_q[1:0];
      cmd_wdata_a   = write_data;
      cmd_wdata_bc  = write_data;
      if (cmd_phase[0] || (cmd_phase[2] && cmd_kind_q == KIND_WRITE)) begin
        cmd_en_a = (cmd_word_q[3:2] == 2'd0);
        cmd_en_b = (cmd_word_q[3:2] == 2'd1);
        cmd_en_c = (cmd_word_q[3:2] == 2'd2);
      end
    end
  end

  assign cmd_done = (cmd_kind_q == KIND_INIT) ? cmd_phase[3] : cmd_phase[2];

endmodule
