{
  "top": "weever_demod",
  "files": [
    "rtl/common/weever_pkg.sv",
    "rtl/common/weever_coef_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_512x32.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_512x16.sv",
    "rtl/partition/partition_config.sv",
    "rtl/partition/window_buffer.sv",
    "rtl/partition/filter_channel.sv",
    "rtl/partition/matched_filter.sv",
    "rtl/partition/branch_metric.sv",
    "rtl/partition/acs_unit.sv",
    "rtl/partition/traceback_control.sv",
    "rtl/partition/traceback_memory.sv",
    "rtl/partition/reliability_unit.sv",
    "rtl/partition/sova_partition.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/carrier_loop_filter.sv",
    "rtl/top/carrier_nco.sv",
    "rtl/top/derotator.sv",
    "rtl/top/distributor.sv",
    "rtl/top/front_end.sv",
    "rtl/top/gardner_detector.sv",
    "rtl/top/interpolator.sv",
    "rtl/top/lane_repacker.sv",
    "rtl/top/phase_detector.sv",
    "rtl/top/recorder_pipe.sv",
    "rtl/top/register_file.sv",
    "rtl/top/register_handshake.sv",
    "rtl/top/reorder_merge.sv",
    "rtl/top/saturate.sv",
    "rtl/top/sincos_table.sv",
    "rtl/top/timing_loop_filter.sv",
    "rtl/top/timing_nco.sv",
    "rtl/top/weever_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weever_demod_tb",
    "files": [
      "tb/weever_demod_tb.sv"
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
      "+test=noisy,blend,levels",
      "+test=overflow",
      "+test=apb,apb_ratio,apb_protocol",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "sova_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/weever_demod_func.sdc"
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
