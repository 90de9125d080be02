// ---------------------------------------------------------------------------
// kfp_tile_sram.sv : tile SRAMs and their arbitration
// ---------------------------------------------------------------------------

module kfp_tile_sram (
  input  logic         clk,

  // write-back
  input  logic         wb_en_a,
  input  logic         wb_en_b,
  input  logic         wb_en_c,
  input  logic [7:0]   wb_addr,
  input  logic [127:0] wb_wdata,

  // load
  input  logic         load_en_a,
  input  logic         load_en_b,
  input  logic         load_en_c,
  input  logic [7:0]   load_addr,
  input  logic         load_par_en,
  input  logic [5:0]   load_par_addr,

  // initialise command and record access
  input  logic         cmd_en_a,
  input  logic         cmd_en_b,
  input  logic         cmd_en_c,
  input  logic         cmd_we,
  input  logic [7:0]   cmd_addr,
  input  logic [127:0] cmd_wdata_a,
  input  logic [127:0] cmd_wdata_bc,

  // observation intake, SRAM C only
  input  logic         intake_req,
  input  logic [7:0]   intake_addr,
  input  logic [127:0] intake_wdata,
  output logic         intake_grant,

  // configuration, parameter SRAM only
  input  logic         config_req,
  input  logic         config_we,
  input  logic [5:0]   config_addr,
  input  logic [27:0]  config_wdata,
  output logic         config_grant,

  output logic [127:0] rdata_a,
  output logic [127:0] rdata_b,
  output logic [127:0] rdata_c,
  output logic [27:0]  rdata_par
);

  logic         en_a;
  logic         en_b;
  logic         en_c;
  logic         en_par;
  logic         we_a;
  logic         we_b;
  logic         we_c;
  logic         we_par;
  logic [7:0]   addr_a;
  logic [7:0]   addr_b;
  logic [7:0]   addr_c;
  logic [5:0]   addr_par;
  logic [127:0] wdata_a;
  logic [127:0] wdata_b;
  logic [127:0] wdata_c;

  // ---------------------------------------------------------------------------
  // Priority: write-back, load, command or record, intake, configuration
  // ---------------------------------------------------------------------------

  always_comb begin
    en_a    = 1'b1;
    we_a    = cmd_we;
    addr_a  = cmd_addr;
    wdata_a = cmd_wdata_a;
    if (wb_en_a) begin
      we_a    = 1'b1;
      addr_a  = wb_addr;
      wdata_a = wb_wdata;
    end else if (load_en_a) begin
      we_a    = 1'b0;
      addr_a  = load_addr;
    end else if (!cmd_en_a) begin
      en_a    = 1'b0;
      we_a    = 1'b0;
    end
  end

  always_comb begin
    en_b    = 1'b1;
    we_b    = cmd_we;
    addr_b  = cmd_addr;
    wdata_b = cmd_wdata_bc;
    if (wb_en_b) begin
      we_b    = 1'b1;
      addr_b  = wb_addr;
      wdata_b = wb_wdata;
    end else if (load_en_b) begin
      we_b    = 1'b0;
      addr_b  = load_addr;
    end else if (!cmd_en_b) begin
      en_b    = 1'b0;
      we_b    = 1'b0;
    end
  end

  assign intake_grant = !(wb_en_c || load_en_c || cmd_en_c);

  always_comb begin
    en_c    = 1'b1;
    we_c    = 1'b1;
    addr_c  = intake_addr;
    wdata_c = intake_wdata;
    if (wb_en_c) begin
      addr_c  = wb_addr;
      wdata_c = wb_wdata;
    end else if (load_en_c) begin
      we_c    = 1'b0;
      addr_c  = load_addr;
    end else if (cmd_en_c) begin
      we_c    = cmd_we;
      addr_c  = cmd_addr;
      wdata_c = cmd_wdata_bc;
    end else if (!intake_req) begin
      en_c    = 1'b0;
      we_c    = 1'b0;
    end
  end

  assign config_grant = !load_par_en;

  always_comb begin
    en_par   = load_par_en || config_req;
    we_par   = !load_par_en && config_req && config_we;
    addr_par = load_par_en ? load_par_addr : config_addr;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  kfp_sram_256x128 u_sram_a (
    .clk   (clk),
    .en    (en_a),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (wdata_a),
    .rdata (rdata_a)
  );

  kfp_sram_256x128 u_sram_b (
    .clk   (clk),
    .en    (en_b),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (wdata_b),
    .rdata (rdata_b)
  );

  kfp_sram_256x128 u_sram_c (
    .clk   (clk),
    .en    (en_c),
    .we    (we_c),
    .addr  (addr_c),
    .wdata (wdata_c),
    .rdata (rdata_c)
  );

  kfp_sram_64x28 u_sram_par (
    .clk   (clk),
    .en    (en_par),
    .we    (we_par),
    .addr  (addr_par),
    .wdata (config_wdata),
    .rdata (rdata_par)
  );

endmodule
