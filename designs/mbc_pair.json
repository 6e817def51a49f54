{
  "top": "mbc_pair",
  "files": [
    "rtl/mbc_sync.sv",
    "rtl/mbc_reset_sync.sv",
    "rtl/mbc_clock_gate.sv",
    "rtl/mbc_sram.sv",
    "rtl/mbc_ring.sv",
    "rtl/mbc_config_sync.sv",
    "rtl/mbc_halo_rx.sv",
    "rtl/mbc_writer.sv",
    "rtl/mbc_linebuf.sv",
    "rtl/mbc_sched.sv",
    "rtl/mbc_gather.sv",
    "rtl/mbc_filter.sv",
    "rtl/mbc_mix.sv",
    "rtl/mbc.sv",
    "rtl/mbc_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbc_pair_tb",
    "files": [
      "tb/mbc_tb_source.sv",
      "tb/mbc_tb_halo_source.sv",
      "tb/mbc_tb_sink.sv",
      "tb/mbc_tb_halo_sink.sv",
      "tb/mbc_tb_ring.sv",
      "tb/mbc_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pair",
      "+test=pair_stalls +seed=2",
      "+test=outer_edges",
      "+test=outer_edges_stalls +seed=3",
      "+test=outer_edges_lag",
      "+test=ring",
      "+test=resets",
      "+test=restart",
      "+test=restart_east",
      "+test=errors",
      "+test=pair_lag",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mbc_model.py",
  "macros": [
    "fakeram7_256x256",
    "mbc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/config.mk",
    "sdc": [
      "constraints/mbc_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
