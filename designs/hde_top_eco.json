{
  "top": "hde_top",
  "files": [
    "build/hde_top_eco/src/rtl/hde_pkg.sv",
    "build/hde_top_eco/src/rtl/common/*.sv",
    "build/hde_top_eco/src/rtl/lane/*.sv",
    "build/hde_top_eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "reg_clk",
      "period_ns": 17.392,
      "target_ns": 17.392
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hde_tb",
    "files": [
      "model/hde_model.sv",
      "build/hde_top_eco/src/tb/hde_tb_pkg.sv",
      "build/hde_top_eco/src/tb/hde_tb_map_source.sv",
      "build/hde_top_eco/src/tb/hde_tb_result_sink.sv",
      "build/hde_top_eco/src/tb/hde_tb_axil_master.sv",
      "build/hde_top_eco/src/tb/hde_tb_jtag_driver.sv",
      "build/hde_top_eco/src/tb/hde_tb_reset_monitor.sv",
      "build/hde_top_eco/src/tb/hde_tb.sv"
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "hde_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hde_top/config.mk",
    "sdc": [
      "constraints/hde_top/func.sdc"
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
