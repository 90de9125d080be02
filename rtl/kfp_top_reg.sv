// ---------------------------------------------------------------------------
// kfp_top_reg.sv : register port crossing and configuration bus
// ---------------------------------------------------------------------------

module kfp_top_reg (
  input  logic             clk_core,
  input  logic             clk_reg,
  input  logic             core_rst_n,
  input  logic             reg_rst_n,
  input  logic             core_rst_reg_n,
  input  logic             reg_rst_core_n,
  input  logic             reg_rst_loop_n,
  input  logic             core_rst_back_n,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  input  logic             drop_pulse,
  input  logic [15:0]      drop_count,
  output logic [2:0]       symbols_per_slot,

  output logic [4:0]       cfg_req,
  output logic [4:0]       cfg_we,
  output logic [4:0][15:0] cfg_addr,
  output logic [4:0][31:0] cfg_wdata,
  input  logic [4:0]       cfg_ack,
  input  logic [4:0][31:0] cfg_rdata
);

  logic             xfer_req;
  logic             xfer_we;
  logic [15:0]      xfer_addr;
  logic [31:0]      xfer_wdata;
  logic             xfer_ack;
  logic [31:0]      xfer_rdata;
  logic [4:0]       port_start;
  logic             port_we;
  logic [15:0]      port_addr;
  logic [31:0]      port_wdata;
  logic [4:0]       port_done;
  logic [4:0][31:0] port_rdata;

  kfp_top_reg_side u_reg_side (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .core_rst_n (core_rst_reg_n),
    .loop_rst_n (reg_rst_loop_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  kfp_top_reg_core u_reg_core (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .reg_rst_n        (reg_rst_core_n),
    .rst_back_n       (core_rst_back_n),
    .xfer_req         (xfer_req),
    .xfer_we          (xfer_we),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .drop_pulse       (drop_pulse),
    .drop_count       (drop_count),
    .symbols_per_slot (symbols_per_slot),
    .port_start       (port_start),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_done        (port_done),
    .port_rdata       (port_rdata)
  );

  // ports 0 to 3 serve the tiles, port 4 the predictor
  kfp_top_cfg_port u_cfg_tile0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .start     (port_start[0]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .done      (port_done[0]),
    .rdata     (port_rdata[0]),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_wdata (cfg_wdata[0]),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0])
  );

  kfp_top_cfg_port u_cfg_tile1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .start     (port_start[1]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .done      (port_done[1]),
    .rdata     (port_rdata[1]),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_wdata (cfg_wdata[1]),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1])
  );

  kfp_top_cfg_port u_cfg_tile2 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .start     (port_start[2]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .done      (port_done[2]),
    .rdata     (port_rdata[2]),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_wdata (cfg_wdata[2]),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2])
  );

  kfp_top_cfg_port u_cfg_tile3 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .start     (port_start[3]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .done      (port_done[3]),
    .rdata     (port_rdata[3]),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_wdata (cfg_wdata[3]),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3])
  );

  kfp_top_cfg_port u_cfg_pred (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .start     (port_start[4]),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .done      (port_done[4]),
    .rdata     (port_rdata[4]),
    .cfg_req   (cfg_req[4]),
    .cfg_we    (cfg_we[4]),
    .cfg_addr  (cfg_addr[4]),
    .cfg_wdata (cfg_wdata[4]),
    .cfg_ack   (cfg_ack[4]),
    .cfg_rdata (cfg_rdata[4])
  );

endmodule
