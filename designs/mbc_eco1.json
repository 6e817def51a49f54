{
  "top": "mbc",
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
    "build/eco1/source/rtl/mbc.sv"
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
      "build/eco1/source/tb/mbc_tb_source.sv",
      "build/eco1/source/tb/mbc_tb_halo_source.sv",
      "build/eco1/source/tb/mbc_tb_sink.sv",
      "build/eco1/source/tb/mbc_tb_halo_sink.sv",
      "build/eco1/source/tb/mbc_tb_ring.sv",
      "build/eco1/source/tb/mbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/source/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco1/source/tests/cases",
      "+test=extremes +cases=build/eco1/source/tests/cases",
      "+test=edge_west +cases=build/eco1/source/tests/cases",
      "+test=edge_east +cases=build/eco1/source/tests/cases",
      "+test=bursts +cases=build/eco1/source/tests/cases",
      "+test=ring +cases=build/eco1/source/tests/cases",
      "+test=core_reset +cases=build/eco1/source/tests/cases",
      "+test=ring_reset +cases=build/eco1/source/tests/cases",
      "+test=frame_lock +cases=build/eco1/source/tests/cases",
      "+test=enable +cases=build/eco1/source/tests/cases",
      "+test=lag +cases=build/eco1/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/source/model/mbc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
