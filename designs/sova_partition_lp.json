{
  "top": "sova_partition",
  "files": [
    "rtl/common/weever_pkg.sv",
    "rtl/common/weever_coef_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_512x32.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/partition/partition_config.sv",
    "rtl/partition/window_buffer.sv",
    "rtl/partition/filter_channel.sv",
    "rtl/partition/matched_filter.sv",
    "rtl/partition/branch_metric.sv",
    "rtl/partition/acs_unit.sv",
    "rtl/partition/traceback_control.sv",
    "rtl/partition/traceback_memory.sv",
    "rtl/partition/reliability_unit.sv",
    "rtl/partition/sova_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sova_partition_tb",
    "files": [
      "tb/sova_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=offsets",
      "+test=lowrate",
      "+test=overflow",
      "+test=noisy,blend,levels",
      "+test=coefs",
      "+test=depth",
      "+test=reset_inputs +seed=1",
      "+test=reset_midrun +seed=2",
      "+test=reset_stopped +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sova_partition_lp.tcl",
    "sdc": [
      "flow/sdc/sova_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
