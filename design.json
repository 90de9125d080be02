{
  "top": "kfp_top",
  "files": [
    "rtl/kfp_pkg.sv",
    "rtl/kfp_array_pkg.sv",
    "rtl/kfp_top.sv",
    "rtl/kfp_top_reset.sv",
    "rtl/kfp_top_srs.sv",
    "rtl/kfp_top_dist.sv",
    "rtl/kfp_top_reg.sv",
    "rtl/kfp_tile.sv",
    "rtl/kfp_pred.sv",
    "rtl/kfp_top_slice.sv",
    "rtl/kfp_reset_sync.sv",
    "rtl/kfp_top_dist_slice.sv",
    "rtl/kfp_top_reg_side.sv",
    "rtl/kfp_top_reg_core.sv",
    "rtl/kfp_top_cfg_port.sv",
    "rtl/kfp_tile_intake.sv",
    "rtl/kfp_tile_queue.sv",
    "rtl/kfp_tile_sched.sv",
    "rtl/kfp_tile_sram.sv",
    "rtl/kfp_tile_return.sv",
    "rtl/kfp_tile_cfg.sv",
    "rtl/kfp_clock_gate.sv",
    "rtl/kfp_array.sv",
    "rtl/kfp_pred_return.sv",
    "rtl/kfp_pred_transition.sv",
    "rtl/kfp_sram_256x64.sv",
    "rtl/kfp_pred_basis.sv",
    "rtl/kfp_pred_cfg.sv",
    "rtl/kfp_pred_mac.sv",
    "rtl/kfp_sram_64x256.sv",
    "rtl/kfp_pred_outbuf.sv",
    "rtl/kfp_pred_output.sv",
    "rtl/kfp_sync2.sv",
    "rtl/kfp_sram_256x128.sv",
    "rtl/kfp_sram_64x28.sv",
    "rtl/kfp_sequencer.sv",
    "rtl/kfp_workfactor.sv",
    "rtl/kfp_boundary.sv",
    "rtl/kfp_rotator.sv",
    "rtl/kfp_mul16.sv",
    "rtl/kfp_pred_rom.sv",
    "rtl/kfp_seq_gen.sv",
    "rtl/kfp_seq_pair.sv",
    "rtl/kfp_wf_select.sv",
    "rtl/kfp_mul_wide.sv",
    "rtl/kfp_isqrt_seed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kfp_tb",
    "files": [
      "tb/kfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=regs +seed=3",
      "+test=backpressure +seed=4",
      "+test=malformed +seed=5",
      "+test=inflight +seed=6",
      "+test=covariance +seed=7",
      "+test=zero +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_reg +seed=10",
      "+test=capture +seed=11",
      "+test=prior +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kfp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_64x256",
    "kfp_tile",
    "kfp_pred"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kfp_top.tcl",
    "sdc": [
      "constraints/kfp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Performance Adaptive FIR Filter Systems Design Based on FPGA Architectures Using RLS Algorithm",
      "FPGA based Architectures for High Performance Adaptive FIR Filter Systems",
      "QRD-RLS Adaptive Filter Based Antenna Beamforming for OFDM Systems"
    ]
  }
}
