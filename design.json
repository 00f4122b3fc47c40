{
  "top": "bsc",
  "files": [
    "rtl/bsc_clock_gate.sv",
    "rtl/bsc_sync.sv",
    "rtl/bsc_reset_sync.sv",
    "rtl/bsc_psum_ram.sv",
    "rtl/bsc_weight_ram.sv",
    "rtl/bsc_ingress.sv",
    "rtl/bsc_section_decode.sv",
    "rtl/bsc_sequencer.sv",
    "rtl/bsc_window.sv",
    "rtl/bsc_cmul.sv",
    "rtl/bsc_accum.sv",
    "rtl/bsc_drain.sv",
    "rtl/bsc_lane.sv",
    "rtl/bsc_egress.sv",
    "rtl/bsc_regs.sv",
    "rtl/bsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsc_tb",
    "files": [
      "tb/bsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=idle",
      "+test=partial",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=config",
      "+test=window",
      "+test=swap",
      "+test=core_reset",
      "+test=cfg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
