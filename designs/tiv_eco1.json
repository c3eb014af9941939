{
  "top": "tiv",
  "files": [
    "rtl/tiv_pkg.sv",
    "rtl/tiv.sv",
    "rtl/tiv_aligner.sv",
    "rtl/tiv_antispoof.sv",
    "rtl/tiv_binding_engine.sv",
    "rtl/tiv_capture_arbiter.sv",
    "rtl/tiv_checksum_compressor.sv",
    "rtl/tiv_clock_gate.sv",
    "rtl/tiv_drop_capture.sv",
    "rtl/tiv_header_checks.sv",
    "rtl/tiv_loss_counters.sv",
    "rtl/tiv_maintenance.sv",
    "rtl/tiv_martian.sv",
    "rtl/tiv_pipe.sv",
    "rtl/tiv_pipe_config.sv",
    "rtl/tiv_pipe_key.sv",
    "rtl/tiv_pipe_output.sv",
    "rtl/tiv_rate_limiter.sv",
    "rtl/tiv_reg_decode.sv",
    "rtl/tiv_reg_stage.sv",
    "rtl/tiv_reset_dist.sv",
    "rtl/tiv_reset_sync.sv",
    "rtl/tiv_resolution.sv",
    "rtl/tiv_ring_node.sv",
    "rtl/tiv_ring_target.sv",
    "rtl/tiv_sram.sv",
    "rtl/tiv_sync.sv",
    "rtl/tiv_top_capture_register.sv",
    "rtl/tiv_way_hash.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiv_tb",
    "files": [
      "tb/tiv_model.sv",
      "tb/tiv_bench_pkg.sv",
      "tb/tiv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=headers +seed=2",
      "+test=antispoof +seed=3",
      "+test=config +seed=4",
      "+test=capture +seed=5",
      "+test=capture_flood +seed=6",
      "+test=ring +seed=7",
      "+test=reset_main +seed=8",
      "+test=reset_ring +seed=9",
      "+test=reset_both +seed=10",
      "+test=random +seed=11",
      "+test=prefixes +seed=12"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tiv_model.sv",
  "macros": [
    "fakeram_256x128",
    "tiv_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiv/settings.tcl",
    "sdc": [
      "constraints/tiv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdicts_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
