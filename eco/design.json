{
  "top": "uoq",
  "files": [
    "build/eco/src/rtl/uoq_clock_gate.sv",
    "build/eco/src/rtl/uoq_sync.sv",
    "build/eco/src/rtl/uoq_reset_sync.sv",
    "build/eco/src/rtl/uoq_sram.sv",
    "build/eco/src/rtl/uoq_regs.sv",
    "build/eco/src/rtl/uoq_reg_port.sv",
    "build/eco/src/rtl/uoq_lsd.sv",
    "build/eco/src/rtl/uoq_input.sv",
    "build/eco/src/rtl/uoq_write_align.sv",
    "build/eco/src/rtl/uoq_bank.sv",
    "build/eco/src/rtl/uoq_ring_ctrl.sv",
    "build/eco/src/rtl/uoq_entry_state.sv",
    "build/eco/src/rtl/uoq_read_ctrl.sv",
    "build/eco/src/rtl/uoq_read_xbar.sv",
    "build/eco/src/rtl/uoq_bundle.sv",
    "build/eco/src/rtl/uoq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "uoq_tb",
    "files": ["build/eco/src/tb/uoq_model.sv", "build/eco/src/tb/uoq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=redirects +seed=3",
      "+test=bodies +seed=4",
      "+test=smt +seed=5",
      "+test=long_loops +seed=6",
      "+test=parity +seed=7",
      "+test=registers +seed=8",
      "+test=core_reset +seed=9",
      "+test=cfg_reset +seed=10",
      "+test=bubbles +seed=11",
      "+test=detector +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/uoq_model.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/uoq_func.sdc"]},
  "goal": {"figure": "bench_replay_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
