{
  "top": "ddrc",
  "files": [
    "rtl/ddrc_pkg.sv",
    "rtl/ddrc_axi_port.sv",
    "rtl/ddrc_clock_gate.sv",
    "rtl/ddrc_cmd.sv",
    "rtl/ddrc_cmd_bank.sv",
    "rtl/ddrc_cmd_pick.sv",
    "rtl/ddrc_cmd_refresh.sv",
    "rtl/ddrc_cmd_timer.sv",
    "rtl/ddrc_copy.sv",
    "rtl/ddrc_copy_config.sv",
    "rtl/ddrc_datapath.sv",
    "rtl/ddrc_datapath_correct.sv",
    "rtl/ddrc_deskew.sv",
    "rtl/ddrc_dfi_out.sv",
    "rtl/ddrc_fault.sv",
    "rtl/ddrc_fault_log.sv",
    "rtl/ddrc_fault_order.sv",
    "rtl/ddrc_frontend.sv",
    "rtl/ddrc_frontend_btable.sv",
    "rtl/ddrc_frontend_fifo.sv",
    "rtl/ddrc_frontend_rbuild.sv",
    "rtl/ddrc_frontend_rprep.sv",
    "rtl/ddrc_frontend_rsplit.sv",
    "rtl/ddrc_frontend_stage.sv",
    "rtl/ddrc_frontend_wstage.sv",
    "rtl/ddrc_lane_rx.sv",
    "rtl/ddrc_ram_rx.sv",
    "rtl/ddrc_ram_wb.sv",
    "rtl/ddrc_regs.sv",
    "rtl/ddrc_reset_sync.sv",
    "rtl/ddrc_sync.sv",
    "rtl/ddrc_wbuf.sv",
    "rtl/ddrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rclk_l0",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rclk_l1",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rclk_ecc",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rclk_l2",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rclk_l3",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_l0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_l1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ecc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_l2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_l3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddrc_tb",
    "files": [
      "rtl/models/fakeregfile_64x64.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "model/ddrc_model.sv",
      "tb/ddrc_axi_master.sv",
      "tb/ddrc_phy.sv",
      "tb/ddrc_reg_master.sv",
      "tb/ddrc_scoreboard.sv",
      "tb/ddrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=ordering",
      "+test=partial",
      "+test=ecc",
      "+test=faults",
      "+test=resets",
      "+test=backpressure",
      "+test=regs",
      "+test=upsets",
      "+test=traffic",
      "+test=traffic +seed=4 +seed_hold=11 +hold_only"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ddrc_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "ddrc_copy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ddrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles_x100",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dual redundancy with repair and retry (thesis), chapter 2"
    ]
  }
}