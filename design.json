{
  "top": "arf",
  "files": [
    "rtl/arf_clock_gate.sv",
    "rtl/arf_reset_sync.sv",
    "rtl/arf_sync_bit.sv",
    "rtl/arf_sram_512x64.sv",
    "rtl/arf_sram_256x64.sv",
    "rtl/arf_stim_pipe.sv",
    "rtl/arf_axil_regs.sv",
    "rtl/arf_ring_writer.sv",
    "rtl/arf_blank_seq.sv",
    "rtl/arf_ring.sv",
    "rtl/arf_csa_tree.sv",
    "rtl/arf_burst_seq.sv",
    "rtl/arf_moment_loop.sv",
    "rtl/arf_fit_multiplier.sv",
    "rtl/arf_fit.sv",
    "rtl/arf_out_fmt.sv",
    "rtl/arf.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "clk_fabric", "period_ns": 16.276, "target_ns": 16.276}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "arf_tb",
    "files": ["tb/arf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blanking",
      "+test=close_strobes",
      "+test=boundaries",
      "+test=framing",
      "+test=backpressure",
      "+test=axi",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=stim_bus",
      "+test=fit_disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arf_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/arf/setup.tcl", "sdc": ["constraints/arf_func.sdc"]},
  "goal": {"figure": "bench_burst_samples_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": ["Review of Package Declaration of fixed_pkg (standards discussion of fixed-point sizing, rounding and saturation)"]}
}
