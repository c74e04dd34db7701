{
  "top": "ddrc_copy",
  "files": [
    "rtl/ddrc_pkg.sv",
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
    "rtl/ddrc_frontend.sv",
    "rtl/ddrc_frontend_btable.sv",
    "rtl/ddrc_frontend_fifo.sv",
    "rtl/ddrc_frontend_rbuild.sv",
    "rtl/ddrc_frontend_rprep.sv",
    "rtl/ddrc_frontend_rsplit.sv",
    "rtl/ddrc_frontend_stage.sv",
    "rtl/ddrc_frontend_wstage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "name": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ddrc_tb",
    "files": [
      "rtl/ddrc_axi_port.sv",
      "rtl/ddrc_deskew.sv",
      "rtl/ddrc_dfi_out.sv",
      "rtl/ddrc_fault.sv",
      "rtl/ddrc_fault_log.sv",
      "rtl/ddrc_fault_order.sv",
      "rtl/ddrc_lane_rx.sv",
      "rtl/ddrc_ram_rx.sv",
      "rtl/ddrc_ram_wb.sv",
      "rtl/ddrc_regs.sv",
      "rtl/ddrc_reset_sync.sv",
      "rtl/ddrc_sync.sv",
      "rtl/ddrc_wbuf.sv",
      "rtl/ddrc.sv",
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
      "+test=regs"
    ],
    "instance": "dut.u_copy_a"
  },
  "spec": "doc/interface.rst",
  "model": "model/ddrc_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/copy/config.mk",
    "sdc": [
      "constraints/ddrc_copy_func.sdc"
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
