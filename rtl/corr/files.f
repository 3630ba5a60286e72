rtl/common/laurel_pkg.sv
rtl/common/laurel_clock_gate.sv
rtl/common/laurel_sram_256x32.sv
rtl/common/laurel_sram_64x64.sv
rtl/corr/laurel_corr_schedule.sv
rtl/corr/laurel_corr_config.sv
rtl/corr/laurel_corr_reference_memory.sv
rtl/corr/laurel_corr_lane.sv
rtl/corr/laurel_corr_magnitude_sum.sv
rtl/corr/laurel_corr_tracker.sv
rtl/corr/laurel_corr_banks.sv
rtl/corr/laurel_corr_peak_memory.sv
rtl/corr/laurel_corr_solver.sv
rtl/corr/laurel_corr_rebuild.sv
rtl/corr/laurel_corr_despreader.sv
rtl/corr/laurel_corr_readout.sv
rtl/corr/laurel_corr.sv
