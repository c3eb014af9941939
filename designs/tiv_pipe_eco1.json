{
  "top": "tiv_pipe",
  "files": [
    "rtl/tiv_pkg.sv",
    "rtl/tiv_sram.sv",
    "rtl/tiv_clock_gate.sv",
    "rtl/tiv_aligner.sv",
    "rtl/tiv_checksum_compressor.sv",
    "rtl/tiv_header_checks.sv",
    "rtl/tiv_way_hash.sv",
    "rtl/tiv_martian.sv",
    "rtl/tiv_antispoof.sv",
    "rtl/tiv_resolution.sv",
    "rtl/tiv_pipe_config.sv",
    "rtl/tiv_maintenance.sv",
    "rtl/tiv_pipe_key.sv",
    "rtl/tiv_pipe_output.sv",
    "rtl/tiv_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tiv_pipe_tb",
    "files": [
      "tb/tiv_model.sv",
      "tb/tiv_bench_pkg.sv",
      "tb/tiv_pipe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=headers +seed=2",
      "+test=prefixes +seed=3",
      "+test=maintenance +seed=4",
      "+test=antispoof +seed=5",
      "+test=reset +seed=6",
      "+test=random +seed=7"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tiv_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiv_pipe/settings.tcl",
    "sdc": [
      "constraints/tiv_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 9
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
