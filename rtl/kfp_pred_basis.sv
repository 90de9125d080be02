// ---------------------------------------------------------------------------
// kfp_pred_basis.sv : beam indices and DFT basis phasors
// ---------------------------------------------------------------------------

module kfp_pred_basis (
  input  logic             clk,
  input  logic             rst_n,

  // pipeline read of a track's beam word
  input  logic             beam_read,
  input  logic [7:0]       beam_track,
  input  logic             mac_take,

  // configuration access, served when the pipeline leaves the port free
  input  logic             cfg_request,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_track,
  input  logic [63:0]      cfg_wdata,
  output logic             cfg_grant,
  output logic [63:0]      cfg_rdata,

  // beam SRAM
  output logic             sram_en,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [63:0]      sram_wdata,
  input  logic [63:0]      sram_rdata,

  // lane schedule, stage 0
  input  logic             seq_valid,
  input  logic [4:0]       seq_pair,
  input  logic [2:0]       seq_beam,

  // stage 2: magnitudes of cos and sin, and whether each is negative
  output logic [1:0][14:0] cos_magnitude,
  output logic [1:0][14:0] sin_magnitude,
  output logic [1:0]       cos_negative,
  output logic [1:0]       sin_negative
);

  // -------------------------------------------------------------------------
  // Beam SRAM port
  // -------------------------------------------------------------------------
  always_comb begin
    cfg_grant = cfg_request && !beam_read;
    sram_en = beam_read || cfg_request;
    sram_we = !beam_read && cfg_request && cfg_write;
    sram_addr = beam_read ? beam_track : cfg_track;
    sram_wdata = cfg_wdata;
    cfg_rdata = sram_rdata;
  end

  // -------------------------------------------------------------------------
  // Beam indices of the next and the current track
  // -------------------------------------------------------------------------
  logic        read_pending;
  logic [63:0] beams_next;
  logic [63:0] beams_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= beam_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      beams_next <= sram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_take) begin
      beams_current <= beams_next;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: phase index (m k) mod 256 of both lanes
  // -------------------------------------------------------------------------
  // Lane 0 serves antenna 2j and lane 1 antenna 2j + 1 of pair j
  logic [7:0]      index;
  logic [6:0]      pair_product;
  logic [1:0][7:0] phase;
  logic            phase_valid;

  always_comb begin
    index = beams_current[8 * seq_beam +: 8];
    pair_product = 7'(seq_pair * index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= seq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_valid) begin
      phase[0] <= {pair_product, 1'b0};
      phase[1] <= {pair_product, 1'b0} + index;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: quarter-wave table and symmetry
  // -------------------------------------------------------------------------
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]  quadrant;
    logic [5:0]  offset;
    logic [6:0]  mirror;
    logic [6:0]  cos_index;
    logic [6:0]  sin_index;
    logic [14:0] cos_value;
    logic [14:0] sin_value;

    always_comb begin
      quadrant = phase[lane][7:6];
      offset = phase[lane][5:0];
      mirror = 7'd64 - {1'b0, offset};
      cos_index = quadrant[0] ? mirror : {1'b0, offset};
      sin_index = quadrant[0] ? {1'b0, offset} : mirror;
    end

    kfp_pred_rom u_rom_cos (
      .index     (cos_index),
      .magnitude (cos_value)
    );

    kfp_pred_rom u_rom_sin (
      .index     (sin_index),
      .magnitude (sin_value)
    );

    always_ff @(posedge clk) begin
      if (phase_valid) begin
        cos_magnitude[lane] <= cos_value;
        sin_magnitude[lane] <= sin_value;
        cos_negative[lane] <= quadrant[1] ^ quadrant[0];
        sin_negative[lane] <= quadrant[1];
      end
    end
  end

endmodule
