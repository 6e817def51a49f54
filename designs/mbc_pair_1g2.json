{
  "top": "mbc_pair",
  "files": [
    "build/1g2/source/rtl/mbc_sync.sv",
    "build/1g2/source/rtl/mbc_reset_sync.sv",
    "build/1g2/source/rtl/mbc_clock_gate.sv",
    "build/1g2/source/rtl/mbc_sram.sv",
    "build/1g2/source/rtl/mbc_ring.sv",
    "build/1g2/source/rtl/mbc_config_sync.sv",
    "build/1g2/source/rtl/mbc_halo_rx.sv",
    "build/1g2/source/rtl/mbc_writer.sv",
    "build/1g2/source/rtl/mbc_linebuf.sv",
    "build/1g2/source/rtl/mbc_sched.sv",
    "build/1g2/source/rtl/mbc_gather.sv",
    "build/1g2/source/rtl/mbc_filter.sv",
    "build/1g2/source/rtl/mbc_mix.sv",
    "build/1g2/source/rtl/mbc.sv",
    "build/1g2/source/rtl/mbc_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/1g2/source/tb/mbc_tb_source.sv",
      "build/1g2/source/tb/mbc_tb_halo_source.sv",
      "build/1g2/source/tb/mbc_tb_sink.sv",
      "build/1g2/source/tb/mbc_tb_halo_sink.sv",
      "build/1g2/source/tb/mbc_tb_ring.sv",
      "build/1g2/source/tb/mbc_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1g2/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pair +cases=build/1g2/source/tests/cases",
      "+test=pair_stalls +seed=2 +cases=build/1g2/source/tests/cases",
      "+test=outer_edges +cases=build/1g2/source/tests/cases",
      "+test=outer_edges_stalls +seed=3 +cases=build/1g2/source/tests/cases",
      "+test=outer_edges_lag +cases=build/1g2/source/tests/cases",
      "+test=ring +cases=build/1g2/source/tests/cases",
      "+test=resets +cases=build/1g2/source/tests/cases",
      "+test=restart +cases=build/1g2/source/tests/cases",
      "+test=restart_east +cases=build/1g2/source/tests/cases",
      "+test=errors +cases=build/1g2/source/tests/cases",
      "+test=pair_lag +cases=build/1g2/source/tests/cases",
      "+test=extremes +cases=build/1g2/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/1g2/source/model/mbc_model.py",
  "macros": [
    "fakeram7_256x256",
    "mbc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/1g2/pair.mk",
    "sdc": [
      "grade/1g2/mbc_pair_1g2_func.sdc"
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
