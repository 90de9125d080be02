// ---------------------------------------------------------------------------
// kfp_workfactor.sv : working factor slots and in-flight registers
// ---------------------------------------------------------------------------

module kfp_workfactor
  import kfp_pkg::*;
  import kfp_array_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // load and write-back
  input  logic             wr_en,
  input  logic             wr_slot,
  input  logic [3:0]       wr_word,
  input  logic [127:0]     wr_data,
  input  logic             par_en,
  input  logic             par_slot,
  input  logic [27:0]      par_data,
  input  logic             rd_slot,
  input  logic [3:0]       rd_word,
  output logic [127:0]     rd_data,

  // slot of the update in progress
  input  logic             slot,

  // boundary operand reads
  input  logic             bp_issue,
  input  addr_t            bp_src_a,
  input  addr_t            bp_src_b,
  input  logic [7:0]       bp_tag,
  output logic             bp_in_valid,
  output logic [15:0]      bp_in_a,
  output logic [31:0]      bp_in_b,
  output logic [7:0]       bp_in_tag,

  // rotator operand reads
  input  logic             rot_issue,
  input  logic [1:0]       rot_op,
  input  addr_t            rot_src_p,
  input  addr_t            rot_src_q,
  input  logic [2:0]       rot_ctx,
  input  logic [7:0]       rot_tag,
  output logic             rot_in_valid,
  output logic [1:0]       rot_in_op,
  output logic [31:0]      rot_in_p,
  output logic [31:0]      rot_in_q,
  output logic [15:0]      rot_in_c,
  output logic [31:0]      rot_in_s,
  output logic [INV_W-1:0] rot_in_inv,
  output logic [7:0]       rot_in_tag,

  // boundary results
  input  logic             bp_out_valid,
  input  logic [15:0]      bp_out_c,
  input  logic [31:0]      bp_out_s,
  input  logic [15:0]      bp_out_r,
  input  logic [INV_W-1:0] bp_out_inv,
  input  logic [7:0]       bp_out_tag,

  // rotator results
  input  logic             rot_out_valid,
  input  logic [31:0]      rot_out_p,
  input  logic [31:0]      rot_out_q,
  input  logic [7:0]       rot_out_tag
);

  localparam int ENTRIES = 44;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // entry e: off-diagonal entry e (0..27), then x (28..35), then y (36..43)
  logic [15:0]      diag     [2][8];
  logic [31:0]      entry    [2][ENTRIES];
  logic [27:0]      par      [2];

  logic [31:0]      rows     [4][8];
  logic [15:0]      pivot    [4];
  logic [31:0]      error    [4];
  logic [INV_W-1:0] inverse  [4];

  logic [15:0]      ctx_c    [8];
  logic [31:0]      ctx_s    [8];
  logic [2:0]       ctx_col  [8];
  logic             ctx_meas [8];

  // ---------------------------------------------------------------------------
  // Operand sources of the run slot
  // ---------------------------------------------------------------------------

  logic [27:0] run_par;
  logic [31:0] source [SOURCES];

  assign run_par = par[slot];

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      source[k] = 32'd0;
    end
    for (int i = 0; i < 8; i++) begin
      source[int'(A_DIAG) + i] = {16'd0, diag[slot][i]};
    end
    for (int e = 0; e < ENTRIES; e++) begin
      source[int'(A_OFF) + e] = entry[slot][e];
    end
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 8; i++) begin
        source[int'(A_ROW) + 8 * m + i] = rows[m][i];
      end
      source[int'(A_PIVOT) + m] = {16'd0, pivot[m]};
      source[int'(A_ERROR) + m] = error[m];
    end
    // noise scales, unsigned Q1.7 widened to F
    source[A_QNOISE] = {17'd0, run_par[15:8], 7'd0};
    source[A_SIGMA]  = {17'd0, run_par[7:0], 7'd0};
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  function automatic logic [SOURCES-1:0] span(input int low, input int high, input int stride);
    logic [SOURCES-1:0] bits;
    bits = '0;
    for (int k = low; k <= high; k += stride) begin
      bits[k] = 1'b1;
    end
    return bits;
  endfunction

  // Each port decodes only the addresses that the schedule sends it
  localparam logic [SOURCES-1:0] USED_A = span(0, 7, 1) | span(84, 87, 1) | span(94, 94, 1);
  localparam logic [SOURCES-1:0] USED_B = span(0, 35, 1) | span(52, 83, 1) | span(93, 93, 1);
  localparam logic [SOURCES-1:0] USED_P = span(0, 6, 2) | span(8, 35, 1) | span(44, 83, 1);
  localparam logic [SOURCES-1:0] USED_Q = span(0, 43, 1) | span(52, 83, 1);

  logic [15:0] value_a;
  logic [31:0] value_b;
  logic [31:0] value_p;
  logic [31:0] value_q;

  kfp_wf_select #(.WIDTH(16), .USED(USED_A)) u_select_a (
    .clk     (clk),
    .address (bp_src_a),
    .source  (source),
    .value   (value_a)
  );

  kfp_wf_select #(.WIDTH(32), .USED(USED_B)) u_select_b (
    .clk     (clk),
    .address (bp_src_b),
    .source  (source),
    .value   (value_b)
  );

  kfp_wf_select #(.WIDTH(32), .USED(USED_P)) u_select_p (
    .clk     (clk),
    .address (rot_src_p),
    .source  (source),
    .value   (value_p)
  );

  kfp_wf_select #(.WIDTH(32), .USED(USED_Q)) u_select_q (
    .clk     (clk),
    .address (rot_src_q),
    .source  (source),
    .value   (value_q)
  );

  // select stage
  logic       bp_read;
  logic [7:0] bp_read_tag;
  logic       rot_read;
  logic [1:0] rot_read_op;
  logic [2:0] rot_read_ctx;
  logic [7:0] rot_read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_read  <= 1'b0;
      rot_read <= 1'b0;
    end else begin
      bp_read  <= bp_issue;
      rot_read <= rot_issue;
    end
  end

  // Payload registers take every cycle, the valid bits mark the operations
  always_ff @(posedge clk) begin
    bp_read_tag  <= bp_tag;
    rot_read_op  <= rot_op;
    rot_read_ctx <= rot_ctx;
    rot_read_tag <= rot_tag;
  end

  // operand stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_in_valid  <= 1'b0;
      rot_in_valid <= 1'b0;
    end else begin
      bp_in_valid  <= bp_read;
      rot_in_valid <= rot_read;
    end
  end

  always_ff @(posedge clk) begin
    bp_in_a   <= value_a;
    bp_in_b   <= value_b;
    bp_in_tag <= bp_read_tag;

    rot_in_op  <= rot_read_op;
    rot_in_p   <= value_p;
    rot_in_q   <= value_q;
    rot_in_tag <= rot_read_tag;
    rot_in_inv <= inverse[rot_read_ctx[1:0]];
    case (rot_read_op)
      OP_ROT: begin
        rot_in_c <= ctx_c[rot_read_ctx];
        rot_in_s <= ctx_s[rot_read_ctx];
      end
      OP_SCALE: begin
        rot_in_c <= {4'd0, run_par[27:16]};
        rot_in_s <= 32'd0;
      end
      OP_GAIN2: begin
        rot_in_c <= 16'd0;
        rot_in_s <= error[rot_read_ctx[1:0]];
      end
      default: begin
        rot_in_c <= 16'd0;
        rot_in_s <= 32'd0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Result destinations from the tags
  // ---------------------------------------------------------------------------

  logic       bp_measure;
  logic [2:0] bp_column;
  logic [2:0] bp_ctx;

  assign bp_measure = bp_out_tag[7];
  assign bp_column  = bp_out_tag[6:4];
  assign bp_ctx     = bp_out_tag[2:0];

  logic [1:0] rot_kind;
  logic [2:0] rot_row;
  logic [2:0] rot_ctx_out;
  logic [2:0] rot_column;
  logic [1:0] rot_register;
  logic       rot_measure;

  assign rot_kind     = rot_out_tag[7:6];
  assign rot_row      = rot_out_tag[5:3];
  assign rot_ctx_out  = rot_out_tag[2:0];
  assign rot_column   = ctx_col[rot_ctx_out];
  assign rot_measure  = ctx_meas[rot_ctx_out];
  assign rot_register = rot_ctx_out[1:0];

  // Three write buses keep one result source for most registers: the factor
  // bus (L entries), the q result (x, and the q operand of SCALE) and the row
  // bus (in-flight rows).
  logic [31:0] factor_bus;
  logic [31:0] row_bus;
  addr_t       factor_write;
  addr_t       q_write;
  addr_t       row_write;
  logic [3:0]  error_write;

  assign factor_bus = ((rot_kind == OP_ROT) && rot_measure) ? rot_out_q : rot_out_p;
  assign row_bus    = rot_measure ? rot_out_p : rot_out_q;

  always_comb begin
    factor_write = A_NONE;
    q_write      = A_NONE;
    row_write    = A_NONE;
    error_write  = 4'd0;
    if (rot_out_valid) begin
      case (rot_kind)
        OP_ROT: begin
          row_write = row_entry(rot_register, rot_row);
          if (rot_measure) begin
            factor_write = factor(rot_row, rot_column);
          end else begin
            factor_write = offdiag(rot_row, rot_column);
          end
        end
        OP_SCALE: begin
          factor_write = scale_p(rot_out_tag[4:0]);
          q_write      = scale_q(rot_out_tag[4:0]);
        end
        OP_GAIN1: begin
          error_write[rot_out_tag[1:0]] = 1'b1;
        end
        default: begin
          q_write = A_X + {4'd0, rot_out_tag[2:0]};
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write conditions
  // ---------------------------------------------------------------------------

  // Each register below sits behind its own clock gate, whose enable must be
  // exactly the write condition, so the flops need no hold path. Every gate
  // drives 16 to 52 flops, because layout may leave a gate of ten or fewer
  // without a clock tree.
  logic [1:0]  load_slot;
  logic [7:0]  diag_write;
  logic [15:0] diag_result  [8];
  logic        diag_enable  [2][8];
  logic [15:0] diag_next    [2][8];
  logic        entry_write  [ENTRIES];
  logic [31:0] entry_result [ENTRIES];
  logic        entry_enable [2][ENTRIES];
  logic [31:0] entry_next   [2][ENTRIES];
  logic        par_enable   [2];
  logic        row_enable   [4][8];
  logic        pivot_enable [4];
  logic        ctx_enable   [8];

  assign load_slot[0] = wr_en && (wr_slot == 1'b0);
  assign load_slot[1] = wr_en && (wr_slot == 1'b1);

  // results for the run slot
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      diag_write[i]  = 1'b0;
      diag_result[i] = rot_out_q[15:0];
      if (bp_out_valid && !bp_measure && (bp_column == 3'(i))) begin
        diag_write[i]  = 1'b1;
        diag_result[i] = bp_out_r;
      end else if (factor_write == A_DIAG + addr_t'(i)) begin
        diag_write[i]  = 1'b1;
        diag_result[i] = factor_bus[15:0];
      end else if (q_write == A_DIAG + addr_t'(i)) begin
        diag_write[i]  = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e]  = 1'b0;
      entry_result[e] = rot_out_q;
      if (factor_write == A_OFF + addr_t'(e)) begin
        entry_write[e]  = 1'b1;
        entry_result[e] = factor_bus;
      end else if (q_write == A_OFF + addr_t'(e)) begin
        entry_write[e]  = 1'b1;
      end
    end
  end

  // a load of the slot wins over a result
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 8; i++) begin
        diag_enable[s][i] = 1'b0;
        diag_next[s][i]   = diag_result[i];
        if (load_slot[s] && (wr_word == 4'd0)) begin
          diag_enable[s][i] = 1'b1;
          diag_next[s][i]   = wr_data[16 * i +: 16];
        end else if ((slot == 1'(s)) && diag_write[i]) begin
          diag_enable[s][i] = 1'b1;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_enable[s][e] = 1'b0;
        entry_next[s][e]   = entry_result[e];
        if (load_slot[s] && (wr_word == 4'(1 + e / 4))) begin
          entry_enable[s][e] = 1'b1;
          entry_next[s][e]   = wr_data[32 * (e % 4) +: 32];
        end else if ((slot == 1'(s)) && entry_write[e]) begin
          entry_enable[s][e] = 1'b1;
        end
      end
      par_enable[s] = par_en && (par_slot == 1'(s));
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 8; i++) begin
        row_enable[m][i] = (row_write == row_entry(2'(m), 3'(i)));
      end
      pivot_enable[m] = bp_out_valid && bp_measure && (bp_ctx[1:0] == 2'(m));
    end
    for (int c = 0; c < 8; c++) begin
      ctx_enable[c] = bp_out_valid && (bp_ctx == 3'(c));
    end
  end

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------

  // Record data has no reset: nothing reads a slot before its load, and a
  // write-back that started before a reset must still read the slot.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar i = 0; i < 8; i++) begin : g_diag
      logic        diag_clk;
      logic [15:0] value;

      kfp_clock_gate u_cg (
        .clk     (clk),
        .en      (diag_enable[s][i]),
        .scan_en (scan_en),
        .gclk    (diag_clk)
      );

      always_ff @(posedge diag_clk) begin
        value <= diag_next[s][i];
      end

      assign diag[s][i] = value;
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        entry_clk;
      logic [31:0] value;

      kfp_clock_gate u_cg (
        .clk     (clk),
        .en      (entry_enable[s][e]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= entry_next[s][e];
      end

      assign entry[s][e] = value;
    end

    logic        par_clk;
    logic [27:0] par_value;

    kfp_clock_gate u_cg_par (
      .clk     (clk),
      .en      (par_enable[s]),
      .scan_en (scan_en),
      .gclk    (par_clk)
    );

    always_ff @(posedge par_clk) begin
      par_value <= par_data;
    end

    assign par[s] = par_value;
  end

  // ---------------------------------------------------------------------------
  // In-flight and coefficient registers
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 4; m++) begin : g_register
    for (genvar i = 0; i < 8; i++) begin : g_row
      logic        row_clk;
      logic [31:0] value;

      kfp_clock_gate u_cg (
        .clk     (clk),
        .en      (row_enable[m][i]),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        value <= row_bus;
      end

      assign rows[m][i] = value;
    end

    logic             error_clk;
    logic             pivot_clk;
    logic             inverse_clk;
    logic [31:0]      error_value;
    logic [15:0]      pivot_value;
    logic [INV_W-1:0] inverse_value;

    kfp_clock_gate u_cg_error (
      .clk     (clk),
      .en      (error_write[m]),
      .scan_en (scan_en),
      .gclk    (error_clk)
    );

    always_ff @(posedge error_clk) begin
      error_value <= rot_out_p;
    end

    assign error[m] = error_value;

    kfp_clock_gate u_cg_pivot (
      .clk     (clk),
      .en      (pivot_enable[m]),
      .scan_en (scan_en),
      .gclk    (pivot_clk)
    );

    always_ff @(posedge pivot_clk) begin
      pivot_value <= bp_out_r;
    end

    assign pivot[m] = pivot_value;

    // the inverse is kept from column 0 only
    kfp_clock_gate u_cg_inverse (
      .clk     (clk),
      .en      (pivot_enable[m] && (bp_column == 3'd0)),
      .scan_en (scan_en),
      .gclk    (inverse_clk)
    );

    always_ff @(posedge inverse_clk) begin
      inverse_value <= bp_out_inv;
    end

    assign inverse[m] = inverse_value;
  end

  for (genvar c = 0; c < 8; c++) begin : g_ctx
    logic        ctx_clk;
    logic [15:0] c_value;
    logic [31:0] s_value;
    logic [2:0]  column_value;
    logic        measure_value;

    kfp_clock_gate u_cg (
      .clk     (clk),
      .en      (ctx_enable[c]),
      .scan_en (scan_en),
      .gclk    (ctx_clk)
    );

    always_ff @(posedge ctx_clk) begin
      c_value       <= bp_out_c;
      s_value       <= bp_out_s;
      column_value  <= bp_column;
      measure_value <= bp_measure;
    end

    assign ctx_c[c]    = c_value;
    assign ctx_s[c]    = s_value;
    assign ctx_col[c]  = column_value;
    assign ctx_meas[c] = measure_value;
  end

  // ---------------------------------------------------------------------------
  // Write-back and return read
  // ---------------------------------------------------------------------------

  always_comb begin
    rd_data = 128'd0;
    if (rd_word == 4'd0) begin
      for (int i = 0; i < 8; i++) begin
        rd_data[16 * i +: 16] = diag[rd_slot][i];
      end
    end
    for (int w = 1; w < 12; w++) begin
      if (rd_word == 4'(w)) begin
        for (int k = 0; k < 4; k++) begin
          rd_data[32 * k +: 32] = entry[rd_slot][4 * (w - 1) + k];
        end
      end
    end
  end

endmodule
