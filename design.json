{
  "top": "cfb",
  "files": [
    "rtl/cfb_sram.v",
    "rtl/cfb_clock_gate.v",
    "rtl/cfb_sync.v",
    "rtl/cfb_reset_sync.v",
    "rtl/cfb_handshake.v",
    "rtl/cfb_twiddle.v",
    "rtl/cfb_cmul.v",
    "rtl/cfb_lane.v",
    "rtl/cfb_bin_seq.v",
    "rtl/cfb_harm_sum.v",
    "rtl/cfb_probe_rx.v",
    "rtl/cfb_align.v",
    "rtl/cfb_regs.v",
    "rtl/cfb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfb_tb",
    "files": [
      "tb/cfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=errors",
      "+test=saturation",
      "+test=drops",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sweep_end"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfb_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cfb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
