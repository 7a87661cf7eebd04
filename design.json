{
  "top": "cpich_meas",
  "files": [
    "rtl/cpich_pkg.sv",
    "rtl/cpich_code_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/ingress.sv",
    "rtl/sample_buffer.sv",
    "rtl/sweeper.sv",
    "rtl/lane.sv",
    "rtl/multiply_pipe.sv",
    "rtl/estimator.sv",
    "rtl/cell_filter.sv",
    "rtl/egress.sv",
    "rtl/lite_regs.sv",
    "rtl/cpich_meas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "lite_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpich_meas_tb",
    "files": [
      "tb/cpich_tb_pkg.sv",
      "tb/lite_master.sv",
      "tb/sample_source.sv",
      "tb/record_monitor.sv",
      "tb/cpich_meas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=offsets",
      "+test=cells",
      "+test=malformed",
      "+test=collide",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=xcheck"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cpich_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cpich_meas_func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_slack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "16x16 Bits 4 stage Pipelined Multiplier",
      "DSP VHDL File"
    ]
  }
}
