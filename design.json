{
  "top": "txg",
  "files": [
    "rtl/txg_pkg.sv",
    "rtl/txg.sv",
    "rtl/txg_apb.sv",
    "rtl/txg_cdc_handshake.sv",
    "rtl/txg_regs.sv",
    "rtl/txg_doorbell.sv",
    "rtl/txg_sched.sv",
    "rtl/txg_walker.sv",
    "rtl/txg_xlate.sv",
    "rtl/txg_xlate_stage.sv",
    "rtl/txg_split.sv",
    "rtl/txg_axi.sv",
    "rtl/txg_rob.sv",
    "rtl/txg_stitch.sv",
    "rtl/txg_complete.sv",
    "rtl/txg_tap.sv",
    "rtl/txg_mbist.sv",
    "rtl/txg_sram_sp.sv",
    "rtl/txg_rf_1r1w.sv",
    "rtl/txg_icg.sv",
    "rtl/txg_sync.sv",
    "rtl/txg_reset_sync.sv",
    "rtl/txg_revision.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txg_tb",
    "files": [
      "tb/txg_tb_pkg.sv",
      "tb/txg_tb_memory.sv",
      "tb/txg_tb_iommu.sv",
      "tb/txg_tb_sink.sv",
      "tb/txg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=throughput",
      "+test=virus",
      "+test=basic",
      "+test=errors",
      "+test=budget",
      "+test=invalidate",
      "+test=config",
      "+test=resets",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep +then=invalidate_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txg_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/txg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
