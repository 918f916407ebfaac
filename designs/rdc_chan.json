{
  "top": "rdc_chan",
  "files": [
    "rtl/rdc_sync.sv",
    "rtl/rdc_icg.sv",
    "rtl/rdc_chan_first.sv",
    "rtl/rdc_chan_count.sv",
    "rtl/rdc_chan_reset.sv",
    "rtl/rdc_chan_cfg.sv",
    "rtl/rdc_chan_issue.sv",
    "rtl/rdc_chan_cmd.sv",
    "rtl/rdc_chan_track.sv",
    "rtl/rdc_chan_store.sv",
    "rtl/rdc_chan_done.sv",
    "rtl/rdc_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ch", "period_ns": 0.93765, "target_ns": 0.93765}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_ch_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdc_tb",
    "files": [
      "rtl/rdc_clkmux.sv",
      "rtl/rdc_ffs.sv",
      "rtl/rdc_encode.sv",
      "rtl/rdc_decode.sv",
      "rtl/rdc_bank.sv",
      "rtl/rdc_tagmem.sv",
      "rtl/rdc_clocks.sv",
      "rtl/rdc_regs.sv",
      "rtl/rdc_split.sv",
      "rtl/rdc_slots.sv",
      "rtl/rdc_xbar.sv",
      "rtl/rdc_pick.sv",
      "rtl/rdc_top.sv",
      "tb/rdc_ref_pkg.sv",
      "tb/rdc_host_bfm.sv",
      "tb/rdc_chan_bfm.sv",
      "tb/rdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=workload_110",
      "+test=random +seed=1",
      "+test=interleave",
      "+test=timeout",
      "+test=errors",
      "+test=dead",
      "+test=exhaust",
      "+test=wake",
      "+test=ahb",
      "+test=resets",
      "+test=all_resets +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rdc_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/rdc_chan.func.sdc"]
  },
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
