{
  "top": "cie_tm",
  "files": [
    "rtl/cie_sram_128x64.v",
    "rtl/cie_tm.v",
    "rtl/cie_tm_cim_rx.v",
    "rtl/cie_tm_cim_tx.v",
    "rtl/cie_tm_control.v",
    "rtl/cie_tm_detect.v",
    "rtl/cie_tm_drain.v",
    "rtl/cie_tm_fifo.v",
    "rtl/cie_tm_issue.v",
    "rtl/cie_tm_queues.v",
    "rtl/cie_tm_report.v",
    "rtl/cie_tm_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cie_tb",
    "files": [
      "rtl/cie_ahb_slave.v",
      "rtl/cie_clkgate.v",
      "rtl/cie_config_crossing.v",
      "rtl/cie_east_port.v",
      "rtl/cie_event_counters.v",
      "rtl/cie_north_port.v",
      "rtl/cie_regs.v",
      "rtl/cie_reset_ctrl.v",
      "rtl/cie_reset_sync.v",
      "rtl/cie_skid.v",
      "rtl/cie_slice.v",
      "rtl/cie_slice_commands.v",
      "rtl/cie_slice_decide.v",
      "rtl/cie_slice_hash.v",
      "rtl/cie_slice_lookup.v",
      "rtl/cie_slice_maintain.v",
      "rtl/cie_slice_pub.v",
      "rtl/cie_slice_reports.v",
      "rtl/cie_slice_scrub.v",
      "rtl/cie_slice_slots.v",
      "rtl/cie_slice_table.v",
      "rtl/cie_slice_trees.v",
      "rtl/cie_slice_update.v",
      "rtl/cie_south_port.v",
      "rtl/cie_sram_256x64.v",
      "rtl/cie_status_crossing.v",
      "rtl/cie_sync.v",
      "rtl/cie_top.v",
      "rtl/cie_west_port.v",
      "rtl/cie_xbar.v",
      "model/cie_ref_pkg.sv",
      "tb/cie_bench_pkg.sv",
      "tb/cie_tb_ahb_memory.sv",
      "tb/cie_tb_tm.sv",
      "tb/cie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tm",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=resets +seed=3",
      "+test=resets +seed=7",
      "+test=snapshot",
      "+test=release",
      "+test=hazards",
      "+test=reuse",
      "+test=markers",
      "+test=cim"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cie_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cie_tm.func.sdc",
      "constraints/cie_tm.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
