{
  "top": "rdc_top",
  "files": [
    "rtl/rdc_sync.sv",
    "rtl/rdc_icg.sv",
    "rtl/rdc_clkmux.sv",
    "rtl/rdc_ffs.sv",
    "rtl/rdc_encode.sv",
    "rtl/rdc_decode.sv",
    "rtl/rdc_chan_first.sv",
    "rtl/rdc_chan_count.sv",
    "rtl/rdc_chan_reset.sv",
    "rtl/rdc_chan_cfg.sv",
    "rtl/rdc_chan_issue.sv",
    "rtl/rdc_chan_cmd.sv",
    "rtl/rdc_chan_track.sv",
    "rtl/rdc_chan_store.sv",
    "rtl/rdc_chan_done.sv",
    "rtl/rdc_chan.sv",
    "rtl/rdc_bank.sv",
    "rtl/rdc_tagmem.sv",
    "rtl/rdc_clocks.sv",
    "rtl/rdc_regs.sv",
    "rtl/rdc_split.sv",
    "rtl/rdc_slots.sv",
    "rtl/rdc_xbar.sv",
    "rtl/rdc_pick.sv",
    "rtl/rdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ch0", "period_ns": 0.93765, "target_ns": 0.93765},
    {"port": "clk_ch1", "period_ns": 0.93765, "target_ns": 0.93765},
    {"port": "clk_ch2", "period_ns": 0.93765, "target_ns": 0.93765},
    {"port": "clk_ch3", "period_ns": 0.93765, "target_ns": 0.93765},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ch0_n", "active": "low", "sync": false},
    {"port": "rst_ch1_n", "active": "low", "sync": false},
    {"port": "rst_ch2_n", "active": "low", "sync": false},
    {"port": "rst_ch3_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rdc_tb",
    "files": ["tb/rdc_ref_pkg.sv", "tb/rdc_host_bfm.sv", "tb/rdc_chan_bfm.sv", "tb/rdc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "rdc_chan"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/rdc_top.func.sdc"]
  },
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
