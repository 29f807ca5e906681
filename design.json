{
  "top": "hagfish_chr",
  "files": [
    "rtl/hc_clock_mux.v",
    "rtl/hc_clock_gate.v",
    "rtl/hc_sync.v",
    "rtl/hc_reset_sync.v",
    "rtl/hc_sram_64x64.v",
    "rtl/hc_sram_128x64.v",
    "rtl/hc_axi_in.v",
    "rtl/hc_hash.v",
    "rtl/hc_tracker.v",
    "rtl/hc_wtable.v",
    "rtl/hc_wpend.v",
    "rtl/hc_rob.v",
    "rtl/hc_port.v",
    "rtl/hc_req_xbar.v",
    "rtl/hc_wdata_xbar.v",
    "rtl/hc_resp_xbar.v",
    "rtl/hc_channel.v",
    "rtl/hc_apb_regs.v",
    "rtl/hc_cfg_sync.v",
    "rtl/hagfish_chr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hc_tb",
    "files": [
      "tb/hc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clock",
      "+test=reset_apb,loaded_reset",
      "+test=reset_both",
      "+test=apply",
      "+test=errors",
      "+test=write_data,lanes",
      "+test=long",
      "+test=return",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/hc_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": 7.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
