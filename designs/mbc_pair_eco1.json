{
  "top": "mbc_pair",
  "files": [
    "build/eco1/source/rtl/mbc_sync.sv",
    "build/eco1/source/rtl/mbc_reset_sync.sv",
    "build/eco1/source/rtl/mbc_clock_gate.sv",
    "build/eco1/source/rtl/mbc_sram.sv",
    "build/eco1/source/rtl/mbc_ring.sv",
    "build/eco1/source/rtl/mbc_config_sync.sv",
    "build/eco1/source/rtl/mbc_halo_rx.sv",
    "build/eco1/source/rtl/mbc_writer.sv",
    "build/eco1/source/rtl/mbc_linebuf.sv",
    "build/eco1/source/rtl/mbc_sched.sv",
    "build/eco1/source/rtl/mbc_gather.sv",
    "build/eco1/source/rtl/mbc_filter.sv",
    "build/eco1/source/rtl/mbc_mix.sv",
    "build/eco1/source/rtl/mbc.sv",
    "build/eco1/source/rtl/mbc_pair.sv"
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
      "build/eco1/source/tb/mbc_tb_source.sv",
      "build/eco1/source/tb/mbc_tb_halo_source.sv",
      "build/eco1/source/tb/mbc_tb_sink.sv",
      "build/eco1/source/tb/mbc_tb_halo_sink.sv",
      "build/eco1/source/tb/mbc_tb_ring.sv",
      "build/eco1/source/tb/mbc_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pair +cases=build/eco1/source/tests/cases",
      "+test=pair_stalls +seed=2 +cases=build/eco1/source/tests/cases",
      "+test=outer_edges +cases=build/eco1/source/tests/cases",
      "+test=outer_edges_stalls +seed=3 +cases=build/eco1/source/tests/cases",
      "+test=outer_edges_lag +cases=build/eco1/source/tests/cases",
      "+test=ring +cases=build/eco1/source/tests/cases",
      "+test=resets +cases=build/eco1/source/tests/cases",
      "+test=restart +cases=build/eco1/source/tests/cases",
      "+test=restart_east +cases=build/eco1/source/tests/cases",
      "+test=errors +cases=build/eco1/source/tests/cases",
      "+test=pair_lag +cases=build/eco1/source/tests/cases",
      "+test=extremes +cases=build/eco1/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/source/model/mbc_model.py",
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
