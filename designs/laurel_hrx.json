{
  "top": "laurel_hrx",
  "files": [
    "rtl/common/laurel_pkg.sv",
    "rtl/common/laurel_clock_gate.sv",
    "rtl/common/laurel_reset_sync.sv",
    "rtl/common/laurel_sram_512x32.sv",
    "rtl/common/laurel_sram_256x32.sv",
    "rtl/common/laurel_sram_64x64.sv",
    "rtl/corr/laurel_corr_schedule.sv",
    "rtl/corr/laurel_corr_config.sv",
    "rtl/corr/laurel_corr_reference_memory.sv",
    "rtl/corr/laurel_corr_lane.sv",
    "rtl/corr/laurel_corr_magnitude_sum.sv",
    "rtl/corr/laurel_corr_tracker.sv",
    "rtl/corr/laurel_corr_banks.sv",
    "rtl/corr/laurel_corr_peak_memory.sv",
    "rtl/corr/laurel_corr_solver.sv",
    "rtl/corr/laurel_corr_rebuild.sv",
    "rtl/corr/laurel_corr_despreader.sv",
    "rtl/corr/laurel_corr_readout.sv",
    "rtl/corr/laurel_corr.sv",
    "rtl/top/laurel_hrx_stream_input.sv",
    "rtl/top/laurel_hrx_word_take.sv",
    "rtl/top/laurel_hrx_config_decoder.sv",
    "rtl/top/laurel_hrx_reference_queue.sv",
    "rtl/top/laurel_hrx_schedule.sv",
    "rtl/top/laurel_hrx_sample_sets.sv",
    "rtl/top/laurel_hrx_buffer_control.sv",
    "rtl/top/laurel_hrx_saturate.sv",
    "rtl/top/laurel_hrx_buffer_slice.sv",
    "rtl/top/laurel_hrx_rebuild_sum.sv",
    "rtl/top/laurel_hrx_broadcast.sv",
    "rtl/top/laurel_hrx_divider.sv",
    "rtl/top/laurel_hrx_phase_product.sv",
    "rtl/top/laurel_hrx_cordic.sv",
    "rtl/top/laurel_hrx_range_bearing.sv",
    "rtl/top/laurel_hrx_report.sv",
    "rtl/top/laurel_hrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "stream_clk",
      "period_ns": 26.04,
      "target_ns": 26.04
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "stream_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laurel_hrx_tb",
    "files": [
      "tb/laurel_hrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=replies",
      "+test=sets",
      "+test=config",
      "+test=core_reset",
      "+test=both_resets",
      "+test=counts",
      "+test=trackers",
      "+test=absent_users",
      "+test=absent_packets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "laurel_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/laurel_hrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample_set",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
