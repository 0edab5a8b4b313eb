{
  "top": "valongo_pim",
  "files": [
    "rtl/pim_pkg.sv",
    "rtl/pim_clock_gate.sv",
    "rtl/pim_staging_ram.sv",
    "rtl/pim_acc_ram.sv",
    "rtl/pim_bf16_mul.sv",
    "rtl/pim_fp32_add.sv",
    "rtl/pim_mac_column.sv",
    "rtl/pim_lane.sv",
    "rtl/pim_sync.sv",
    "rtl/pim_reset_pipe.sv",
    "rtl/pim_channel_if.sv",
    "rtl/pim_beat_queue.sv",
    "rtl/pim_dispatch_fifo.sv",
    "rtl/pim_sequencer.sv",
    "rtl/pim_bcast_station.sv",
    "rtl/pim_drain_station.sv",
    "rtl/pim_merge_fifo.sv",
    "rtl/pim_wr_skid.sv",
    "rtl/pim_status.sv",
    "rtl/pim_ahb_slave.sv",
    "rtl/pim_regs.sv",
    "rtl/valongo_pim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "valongo_pim_tb",
    "files": [
      "tb/valongo_pim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=load_run_drain",
      "+test=revisit",
      "+test=row_gaps",
      "+test=backpressure",
      "+test=illegal",
      "+test=credits",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=workload",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pim_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "pim_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/valongo_pim/config.mk",
    "sdc": [
      "flow/constraints/valongo_pim.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
