{
  "top": "hde_lane",
  "files": [
    "rtl/hde_pkg.sv",
    "rtl/common/hde_clock_gate.sv",
    "rtl/common/hde_sram_512x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hde_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/common/hde_sync.sv",
      "rtl/common/hde_reset_sync.sv",
      "rtl/common/hde_sram_512x32.sv",
      "rtl/top/*.sv",
      "model/hde_model.sv",
      "tb/hde_tb_pkg.sv",
      "tb/hde_tb_map_source.sv",
      "tb/hde_tb_result_sink.sv",
      "tb/hde_tb_axil_master.sv",
      "tb/hde_tb_jtag_driver.sv",
      "tb/hde_tb_reset_monitor.sv",
      "tb/hde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=upset",
      "+test=backpressure",
      "+test=pace",
      "+test=edges",
      "+test=small_disc",
      "+test=mbist,bist_status_reset",
      "+test=registers,table_forward",
      "+test=reset_alone_handshake,resets,register_reset_transfer +verilator+rand+reset+2",
      "+test=reset_lengths",
      "+test=bist_midframe,bist_reset_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hde_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hde_lane/config.mk",
    "sdc": [
      "constraints/hde_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_site_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
