// ---------------------------------------------------------------------------
// kfp_top_reset.sv : reset synchronisers and partition resets
// ---------------------------------------------------------------------------

module kfp_top_reset (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       reg_rst_n,
  output logic       core_rst_reg_n,
  output logic       reg_rst_core_n,
  output logic       reg_rst_loop_n,
  output logic       core_rst_back_n,
  output logic [3:0] tile_rst_n,
  output logic       pred_rst_n
);

  logic core_sync_n;
  logic core_reg_sync_n;
  logic reg_sync_n;
  logic reg_core_sync_n;
  logic reg_loop_sync_n;
  logic core_reg_seen_n;
  logic reg_core_seen_n;
  logic core_back_seen_n;

  // -------------------------------------------------------------------------
  // Each reset in its own domain
  // -------------------------------------------------------------------------

  kfp_reset_sync u_sync_core_rst (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_rst_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n),
    .rst_out_n  (core_rst_n)
  );

  kfp_reset_sync u_sync_reg_rst (
    .clk        (clk_reg),
    .rst_in_n   (rst_reg_n),
    .test_rst_n (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_sync_n),
    .rst_out_n  (reg_rst_n)
  );

  // -------------------------------------------------------------------------
  // Each reset in the other domain
  // -------------------------------------------------------------------------

  // Each reset reaches the other domain from its own synchroniser, so it is
  // seen there from the assertion until after its own domain has left reset,
  // whatever the ratio of the clocks.
  kfp_reset_sync u_sync_core_rst_reg (
    .clk        (clk_reg),
    .rst_in_n   (core_sync_n),
    .test_rst_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reg_sync_n),
    .rst_out_n  ()
  );

  kfp_reset_sync u_sync_reg_rst_core (
    .clk        (clk_core),
    .rst_in_n   (reg_sync_n),
    .test_rst_n (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_core_sync_n),
    .rst_out_n  ()
  );

  // The crossing's state machines take the other domain's reset as data, so
  // it passes two more flops without reset and asserts at an edge. Taken
  // straight from the synchroniser, it could fall inside the setup window and
  // reach some of their flops one edge before the others.
  kfp_sync2 u_sync_core_rst_seen (
    .clk (clk_reg),
    .d   (core_reg_sync_n),
    .q   (core_reg_seen_n)
  );

  kfp_sync2 u_sync_reg_rst_seen (
    .clk (clk_core),
    .d   (reg_core_sync_n),
    .q   (reg_core_seen_n)
  );

  assign core_rst_reg_n = test_mode ? rst_core_n : core_reg_seen_n;
  assign reg_rst_core_n = test_mode ? rst_reg_n : reg_core_seen_n;

  // The register half's view of the core reset goes back into clk_core
  // through two flops, so that the core half can wait until the register
  // half has seen the core reset and its release.
  kfp_sync2 u_sync_core_rst_back (
    .clk (clk_core),
    .d   (core_reg_seen_n),
    .q   (core_back_seen_n)
  );

  assign core_rst_back_n = test_mode ? rst_core_n : core_back_seen_n;

  // The register half leaves its reset only once the core has seen that
  // reset, so the core's answer to it is already on the acknowledge.
  kfp_reset_sync u_sync_reg_rst_loop (
    .clk        (clk_reg),
    .rst_in_n   (reg_core_sync_n),
    .test_rst_n (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_loop_sync_n),
    .rst_out_n  (reg_rst_loop_n)
  );

  // -------------------------------------------------------------------------
  // Partition resets
  // -------------------------------------------------------------------------

  // One register a partition, placed beside it, so that every partition
  // leaves reset in the same cycle.
  always_ff @(posedge clk_core) begin
    tile_rst_n <= {4{core_rst_n}};
    pred_rst_n <= core_rst_n;
  end

endmodule
