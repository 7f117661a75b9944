{
  "top": "larache_iecc",
  "files": [
    "rtl/iecc_sram_1p_256x64.sv",
    "rtl/iecc_sram_1p_256x16.sv",
    "rtl/iecc_sram_2p_256x32.sv",
    "rtl/iecc_sram_2p_256x16.sv",
    "rtl/iecc_clock_gate.sv",
    "rtl/iecc_metal_revision.sv",
    "rtl/iecc_clock_divider.sv",
    "rtl/iecc_reset_sync.sv",
    "rtl/iecc_reset_seen.sv",
    "rtl/iecc_encoder.sv",
    "rtl/iecc_decoder.sv",
    "rtl/iecc_merge.sv",
    "rtl/iecc_request_table.sv",
    "rtl/iecc_check_cache.sv",
    "rtl/iecc_write_ingress.sv",
    "rtl/iecc_read_return.sv",
    "rtl/iecc_scheduler_port.sv",
    "rtl/iecc_registers.sv",
    "rtl/iecc_alarms.sv",
    "rtl/larache_iecc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.299, "target_ns": 7.299}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "larache_iecc_tb",
    "files": [
      "tb/iecc_reference.sv",
      "tb/iecc_arbiter_model.sv",
      "tb/iecc_scheduler_model.sv",
      "tb/iecc_axi_master.sv",
      "tb/larache_iecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=misses",
      "+test=order",
      "+test=ready",
      "+test=errors",
      "+test=alarms",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iecc_reference.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_write_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
