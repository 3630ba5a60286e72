# Project checks beside sign-off

include tools/simulation.mk

CHECK_DIR := $(BUILD_ROOT)/checks
CHECK_CORR_DIR ?= $(CORR_DIR)
CHECK_HRX_DIR ?= $(HRX_DIR)
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The checks read the layout outputs as they are and never start the flow.
need_files = for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done

# Shift patterns through every chain of both levels
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_BENCH := tb/scan_shift_tb.sv

SCAN_CORR_RUN = $(SCAN_BENCH) $(CHECK_CORR_DIR)/final.v $(SIM_KIT_FILES) -f $(SCAN_DIR)/laurel_corr.args
SCAN_HRX_RUN = -DSCAN_TOP $(SCAN_BENCH) $(CHECK_HRX_DIR)/final.v $(CHECK_CORR_DIR)/final.v $(SIM_KIT_FILES) \
	-f $(SCAN_DIR)/laurel_hrx.args
SCAN_BAD_RUN = $(SCAN_BENCH) $(SCAN_DIR)/bad/laurel_corr.v $(SIM_KIT_FILES) -f $(SCAN_DIR)/bad/laurel_corr.args

.PHONY: scan-shift scan-shift-bad
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(call need_files,scan-shift,$(CHECK_CORR_DIR)/final.v $(CHECK_HRX_DIR)/final.v \
		$(CHECK_CORR_DIR)/logs/5_scan_stitch.log $(CHECK_HRX_DIR)/logs/5_scan_stitch.log $(SIM_KIT_FILES))
	@echo "scan-shift: laurel_corr chains from $(CHECK_CORR_DIR)"
	@flow/scan_chains.py $(CHECK_CORR_DIR)/final.v --module laurel_corr --chains 2 \
		--log $(CHECK_CORR_DIR)/logs/5_scan_stitch.log --plusargs $(SCAN_DIR)/laurel_corr.args
	$(call run_four_state,scan-shift laurel_corr,scan_shift_tb,$(SCAN_CORR_RUN),$(SCAN_DIR)/laurel_corr.log,scan_shift,PASS)
	@echo "scan-shift: laurel_hrx chains from $(CHECK_HRX_DIR), with the partition's netlist"
	@flow/scan_chains.py $(CHECK_HRX_DIR)/final.v --module laurel_hrx --chains 10 \
		--log $(CHECK_HRX_DIR)/logs/5_scan_stitch.log --plusargs $(SCAN_DIR)/laurel_hrx.args \
		--partition $(CHECK_CORR_DIR)/final.v --partition-log $(CHECK_CORR_DIR)/logs/5_scan_stitch.log
	$(call run_four_state,scan-shift laurel_hrx,scan_shift_tb,$(SCAN_HRX_RUN),$(SCAN_DIR)/laurel_hrx.log,scan_shift,PASS)

# Take one flop out of a partition chain, which the stitching log still counts
scan-shift-bad:
	@mkdir -p $(SCAN_DIR)/bad
	@$(call need_files,scan-shift-bad,$(CHECK_CORR_DIR)/final.v $(CHECK_CORR_DIR)/logs/5_scan_stitch.log)
	@flow/scan_bypass.py $(CHECK_CORR_DIR)/final.v $(SCAN_DIR)/bad/laurel_corr.v --module laurel_corr
	@flow/scan_chains.py $(SCAN_DIR)/bad/laurel_corr.v --module laurel_corr --chains 2 \
		--log $(CHECK_CORR_DIR)/logs/5_scan_stitch.log --plusargs $(SCAN_DIR)/bad/laurel_corr.args
	$(call run_four_state,scan-shift-bad,scan_shift_tb,$(SCAN_BAD_RUN),$(SCAN_DIR)/bad/laurel_corr.log,scan_shift,FAIL)

# Look for unknown control outputs after reset, in the top-level testbench
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_TEST ?= core_reset
XPROP_BENCH := tb/laurel_hrx_tb.sv tb/xprop_monitor.sv -DFUNCTIONAL
XPROP_PLUSARGS := +test=$(XPROP_TEST) +period_ns=$(SIM_PERIOD_NS)
XPROP_BAD_RTL := $(XPROP_DIR)/bad/laurel_hrx_schedule.sv

XPROP_RTL_RUN = $(XPROP_BENCH) $(SIM_RTL) $(SIM_KIT_FILES) $(XPROP_PLUSARGS)
XPROP_NETLIST_RUN = $(XPROP_BENCH) $(filter-out rtl/corr/%,$(SIM_RTL)) $(CHECK_CORR_DIR)/synth.v \
	$(SIM_KIT_FILES) $(XPROP_PLUSARGS)
XPROP_BAD_RUN = $(XPROP_BENCH) $(patsubst rtl/top/laurel_hrx_schedule.sv,$(XPROP_BAD_RTL),$(SIM_RTL)) \
	$(SIM_KIT_FILES) $(XPROP_PLUSARGS)

.PHONY: xprop xprop-bad
xprop:
	@mkdir -p $(XPROP_DIR)
	@$(call need_files,xprop,$(SIM_RTL_LISTS) tests/cases/$(XPROP_TEST)/events.hex $(CHECK_CORR_DIR)/synth.v \
		$(SIM_KIT_FILES))
	$(call run_four_state,xprop RTL,laurel_hrx_tb,$(XPROP_RTL_RUN),$(XPROP_DIR)/rtl.log,xprop,PASS)
	$(call run_four_state,xprop laurel_corr netlist,laurel_hrx_tb,$(XPROP_NETLIST_RUN),$(XPROP_DIR)/corr_netlist.log,xprop,PASS)

# Drop the reset of the schedule's has_previous flag
xprop-bad:
	@mkdir -p $(dir $(XPROP_BAD_RTL))
	@$(call need_files,xprop-bad,$(SIM_RTL_LISTS) tests/cases/$(XPROP_TEST)/events.hex $(SIM_KIT_FILES))
	@sed -e "/has_previous <= 1'b0;/d" rtl/top/laurel_hrx_schedule.sv > $(XPROP_BAD_RTL)
	@! cmp -s rtl/top/laurel_hrx_schedule.sv $(XPROP_BAD_RTL) || { echo "xprop-bad: no reset line to remove"; exit 1; }
	$(call run_four_state,xprop-bad,laurel_hrx_tb,$(XPROP_BAD_RUN),$(XPROP_DIR)/bad/rtl.log,xprop,FAIL)

# Check TopMetal2 spacing beside wide lines (TM2.bR) on the top, and that the partition has none
TM2_DIR := $(CHECK_DIR)/tm2

.PHONY: tm2-spacing tm2-spacing-bad
tm2-spacing:
	@mkdir -p $(TM2_DIR)
	@$(call need_files,tm2-spacing,$(CHECK_HRX_DIR)/final.gds $(CHECK_CORR_DIR)/final.gds $(KIT_LAYERS))
	@echo "tm2-spacing: laurel_hrx $(CHECK_HRX_DIR)/final.gds"
	@$(CHECK_PYTHON) flow/check_tm2_spacing.py $(CHECK_HRX_DIR)/final.gds --layers $(KIT_LAYERS) \
		2>&1 | tee $(TM2_DIR)/laurel_hrx.log; exit $${PIPESTATUS[0]}
	@echo "tm2-spacing: laurel_corr $(CHECK_CORR_DIR)/final.gds"
	@$(CHECK_PYTHON) flow/check_tm2_spacing.py $(CHECK_CORR_DIR)/final.gds --layers $(KIT_LAYERS) --expect-empty \
		2>&1 | tee $(TM2_DIR)/laurel_corr.log; exit $${PIPESTATUS[0]}

# Lay a 6 um bar 3 um beside a strap of the top
tm2-spacing-bad:
	@mkdir -p $(TM2_DIR)/bad
	@$(call need_files,tm2-spacing-bad,$(CHECK_HRX_DIR)/final.gds $(KIT_LAYERS))
	@$(CHECK_PYTHON) flow/tm2_fault.py $(CHECK_HRX_DIR)/final.gds $(TM2_DIR)/bad/final.gds --layers $(KIT_LAYERS)
	@$(CHECK_PYTHON) flow/check_tm2_spacing.py $(TM2_DIR)/bad/final.gds --layers $(KIT_LAYERS) \
		> $(TM2_DIR)/bad/check.log 2>&1; status=$$?; cat $(TM2_DIR)/bad/check.log; \
	if [ $$status -eq 0 ]; then echo "tm2-spacing-bad: the check passed the bar"; exit 1; fi; \
	grep -q 'tm2_spacing: FAIL' $(TM2_DIR)/bad/check.log || { echo "tm2-spacing-bad: the check did not run"; exit 1; }; \
	echo "tm2-spacing-bad: the check failed the bar, as it must"

.PHONY: project-checks project-checks-bad
project-checks: scan-shift xprop tm2-spacing
project-checks-bad: scan-shift-bad xprop-bad tm2-spacing-bad
