{
  "top": "jse",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "rx1_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "bench": {
    "top": "jse_tb",
    "files": [
      "tb/jse_tb_lane.sv",
      "tb/jse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=hd",
      "+test=bands",
      "+test=band_change",
      "+test=resets",
      "+test=host_errors",
      "+test=read_clear_start",
      "+test=live_reads",
      "+test=clear_restart",
      "+test=overrun",
      "+test=restart_settle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jse_model.py",
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
