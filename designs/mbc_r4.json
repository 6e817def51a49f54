{
  "top": "mbc_r4",
  "files": [
    "build/r4/source/rtl/mbc_sync.sv",
    "build/r4/source/rtl/mbc_reset_sync.sv",
    "build/r4/source/rtl/mbc_clock_gate.sv",
    "build/r4/source/rtl/mbc_sram.sv",
    "build/r4/source/rtl/mbc_ring.sv",
    "build/r4/source/rtl/mbc_config_sync.sv",
    "build/r4/source/rtl/mbc_halo_rx.sv",
    "build/r4/source/rtl/mbc_writer.sv",
    "build/r4/source/rtl/mbc_linebuf.sv",
    "build/r4/source/rtl/mbc_sched.sv",
    "build/r4/source/rtl/mbc_gather.sv",
    "build/r4/source/rtl/mbc_filter.sv",
    "build/r4/source/rtl/mbc_mix.sv",
    "build/r4/source/rtl/mbc.sv",
    "build/r4/source/rtl/mbc_r4.sv"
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
    "top": "mbc_tb",
    "files": [
      "build/r4/source/tb/mbc_tb_source.sv",
      "build/r4/source/tb/mbc_tb_halo_source.sv",
      "build/r4/source/tb/mbc_tb_sink.sv",
      "build/r4/source/tb/mbc_tb_halo_sink.sv",
      "build/r4/source/tb/mbc_tb_ring.sv",
      "build/r4/source/tb/mbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r4/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/r4/source/tests/cases",
      "+test=stalls +seed=1 +cases=build/r4/source/tests/cases",
      "+test=extremes +cases=build/r4/source/tests/cases",
      "+test=edge_west +cases=build/r4/source/tests/cases",
      "+test=edge_east +cases=build/r4/source/tests/cases",
      "+test=bursts +cases=build/r4/source/tests/cases",
      "+test=ring +cases=build/r4/source/tests/cases",
      "+test=core_reset +cases=build/r4/source/tests/cases",
      "+test=ring_reset +cases=build/r4/source/tests/cases",
      "+test=frame_lock +cases=build/r4/source/tests/cases",
      "+test=enable +cases=build/r4/source/tests/cases",
      "+test=lag +cases=build/r4/source/tests/cases"
    ],
    "defines": [
      "MBC_R4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r4/source/model/mbc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivative/r4/config.mk",
    "sdc": [
      "constraints/mbc_func.sdc"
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
