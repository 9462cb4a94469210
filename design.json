{
  "top": "nbu_top",
  "files": [
    "rtl/nbu_apb_regs.v",
    "rtl/nbu_clock_gate.v",
    "rtl/nbu_clock_mux.v",
    "rtl/nbu_ctu_ctrl.v",
    "rtl/nbu_ctx_group.v",
    "rtl/nbu_fwd_buf.v",
    "rtl/nbu_iso_clamp.v",
    "rtl/nbu_leftstore.v",
    "rtl/nbu_linestore.v",
    "rtl/nbu_mbist.v",
    "rtl/nbu_port.v",
    "rtl/nbu_region_sw.v",
    "rtl/nbu_scoreboard.v",
    "rtl/nbu_sram_256x128.v",
    "rtl/nbu_sram_256x64.v",
    "rtl/nbu_sram_64x256.v",
    "rtl/nbu_stager.v",
    "rtl/nbu_sync.v",
    "rtl/nbu_top.v",
    "rtl/nbu_writeback.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "nbu_tb",
    "files": [
      "model/nbu_ref.sv",
      "tb/nbu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=late",
      "+test=reconcile",
      "+test=region",
      "+test=edges",
      "+test=resets",
      "+test=apb",
      "+test=bist",
      "+test=misuse",
      "+test=stress +seed=1",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nbu_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nbu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_context_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
