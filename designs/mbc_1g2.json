{
  "top": "mbc",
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
    "build/1g2/source/rtl/mbc.sv"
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
    "top": "mbc_tb",
    "files": [
      "build/1g2/source/tb/mbc_tb_source.sv",
      "build/1g2/source/tb/mbc_tb_halo_source.sv",
      "build/1g2/source/tb/mbc_tb_sink.sv",
      "build/1g2/source/tb/mbc_tb_halo_sink.sv",
      "build/1g2/source/tb/mbc_tb_ring.sv",
      "build/1g2/source/tb/mbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1g2/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/1g2/source/tests/cases",
      "+test=stalls +seed=1 +cases=build/1g2/source/tests/cases",
      "+test=extremes +cases=build/1g2/source/tests/cases",
      "+test=edge_west +cases=build/1g2/source/tests/cases",
      "+test=edge_east +cases=build/1g2/source/tests/cases",
      "+test=bursts +cases=build/1g2/source/tests/cases",
      "+test=ring +cases=build/1g2/source/tests/cases",
      "+test=core_reset +cases=build/1g2/source/tests/cases",
      "+test=ring_reset +cases=build/1g2/source/tests/cases",
      "+test=frame_lock +cases=build/1g2/source/tests/cases",
      "+test=enable +cases=build/1g2/source/tests/cases",
      "+test=lag +cases=build/1g2/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/1g2/source/model/mbc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/1g2/config.mk",
    "sdc": [
      "grade/1g2/mbc_1g2_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
