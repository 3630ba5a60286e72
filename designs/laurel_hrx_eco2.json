{
  "top": "laurel_hrx",
  "files": [
    "build/eco2/rtl/common/laurel_pkg.sv",
    "build/eco2/rtl/common/laurel_clock_gate.sv",
    "build/eco2/rtl/common/laurel_reset_sync.sv",
    "build/eco2/rtl/common/laurel_sram_512x32.sv",
    "build/eco2/rtl/common/laurel_sram_256x32.sv",
    "build/eco2/rtl/common/laurel_sram_64x64.sv",
    "build/eco2/rtl/corr/laurel_corr_schedule.sv",
    "build/eco2/rtl/corr/laurel_corr_config.sv",
    "build/eco2/rtl/corr/laurel_corr_reference_memory.sv",
    "build/eco2/rtl/corr/laurel_corr_lane.sv",
    "build/eco2/rtl/corr/laurel_corr_magnitude_sum.sv",
    "build/eco2/rtl/corr/laurel_corr_tracker.sv",
    "build/eco2/rtl/corr/laurel_corr_banks.sv",
    "build/eco2/rtl/corr/laurel_corr_peak_memory.sv",
    "build/eco2/rtl/corr/laurel_corr_solver.sv",
    "build/eco2/rtl/corr/laurel_corr_rebuild.sv",
    "build/eco2/rtl/corr/laurel_corr_despreader.sv",
    "build/eco2/rtl/corr/laurel_corr_readout.sv",
    "build/eco2/rtl/corr/laurel_corr.sv",
    "build/eco2/rtl/top/laurel_hrx_stream_input.sv",
    "build/eco2/rtl/top/laurel_hrx_word_take.sv",
    "build/eco2/rtl/top/laurel_hrx_config_decoder.sv",
    "build/eco2/rtl/top/laurel_hrx_reference_queue.sv",
    "build/eco2/rtl/top/laurel_hrx_schedule.sv",
    "build/eco2/rtl/top/laurel_hrx_sample_sets.sv",
    "build/eco2/rtl/top/laurel_hrx_buffer_control.sv",
    "build/eco2/rtl/top/laurel_hrx_saturate.sv",
    "build/eco2/rtl/top/laurel_hrx_buffer_slice.sv",
    "build/eco2/rtl/top/laurel_hrx_rebuild_sum.sv",
    "build/eco2/rtl/top/laurel_hrx_broadcast.sv",
    "build/eco2/rtl/top/laurel_hrx_divider.sv",
    "build/eco2/rtl/top/laurel_hrx_phase_product.sv",
    "build/eco2/rtl/top/laurel_hrx_cordic.sv",
    "build/eco2/rtl/top/laurel_hrx_range_bearing.sv",
    "build/eco2/rtl/top/laurel_hrx_report.sv",
    "build/eco2/rtl/top/laurel_hrx.sv"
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
      "build/eco2/tb/laurel_hrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/tests/cases/",
      "+test=frames +cases=build/eco2/tests/cases/",
      "+test=replies +cases=build/eco2/tests/cases/",
      "+test=sets +cases=build/eco2/tests/cases/",
      "+test=config +cases=build/eco2/tests/cases/",
      "+test=core_reset +cases=build/eco2/tests/cases/",
      "+test=both_resets +cases=build/eco2/tests/cases/",
      "+test=counts +cases=build/eco2/tests/cases/",
      "+test=trackers +cases=build/eco2/tests/cases/",
      "+test=absent_users +cases=build/eco2/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/model/core.py",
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
