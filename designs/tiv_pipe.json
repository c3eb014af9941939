{
  "top": "tiv_pipe",
  "files": [
    "rtl/tiv_pkg.sv",
    "rtl/tiv_sram.sv",
    "rtl/tiv_clock_gate.sv",
    "rtl/tiv_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "tb/tiv_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/tiv_pipe/settings.tcl", "sdc": ["constraints/tiv_pipe_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 9},
  "lineage": {"kind": "own", "documents": []}
}
