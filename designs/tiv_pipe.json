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
  "defines": [
    "TIV_FIXED_RANGE_REVISION=0"
  ],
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
    "top": "tiv_tb",
    "files": [
      "rtl/tiv_sync.sv",
      "rtl/tiv_reset_sync.sv",
      "rtl/tiv_reset_dist.sv",
      "rtl/tiv_reg_stage.sv",
      "rtl/tiv_reg_decode.sv",
      "rtl/tiv_ring_node.sv",
      "rtl/tiv_ring_target.sv",
      "rtl/tiv_binding_engine.sv",
      "rtl/tiv_capture_arbiter.sv",
      "rtl/tiv_rate_limiter.sv",
      "rtl/tiv_loss_counters.sv",
      "rtl/tiv_top_capture_register.sv",
      "rtl/tiv_drop_capture.sv",
      "rtl/tiv.sv",
      "tb/tiv_model.sv",
      "tb/tiv_bench_pkg.sv",
      "tb/tiv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "TIV_FIXED_RANGE_REVISION=0"
    ],
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=headers +seed=2",
      "+test=antispoof +seed=3",
      "+test=config +seed=4",
      "+test=capture_flood +seed=6",
      "+test=reset_main +seed=8",
      "+test=random +seed=11",
      "+test=prefixes +seed=12"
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
