{
  "top": "thurso_rbu",
  "files": [
    "rtl/rbu_sync.sv",
    "rtl/rbu_reset_sync.sv",
    "rtl/rbu_clock_gate.sv",
    "rtl/rbu_sram_256x128.sv",
    "rtl/rbu_sram_64x256.sv",
    "rtl/rbu_port.sv",
    "rtl/rbu_xbar.sv",
    "rtl/rbu_bank.sv",
    "rtl/rbu_tracker.sv",
    "rtl/rbu_copy.sv",
    "rtl/rbu_ahb.sv",
    "rtl/rbu_regs.sv",
    "rtl/thurso_rbu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "rbu_tb",
    "files": ["tb/rbu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table",
      "+test=copy",
      "+test=errors",
      "+test=ahb",
      "+test=reset",
      "+test=replay",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbu_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_checks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
