{
  "top": "tiv",
  "files": [
    "rtl/tiv_pkg.sv",
    "rtl/tiv_sram.sv",
    "rtl/tiv_clock_gate.sv",
    "rtl/tiv_sync.sv",
    "rtl/tiv_reset_sync.sv",
    "rtl/tiv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "tb/tiv_model.sv",
  "macros": ["fakeram_256x128", "tiv_pipe"],
  "platform": "asap7",
  "flow": {"config": "flow/tiv/settings.tcl", "sdc": ["constraints/tiv_func.sdc"]},
  "goal": {"figure": "bench_verdicts_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
