# Project checks beside sign-off

include tools/simulation.mk

CHECK_DIR := $(BUILD_ROOT)/checks
CHECK_CORR_DIR ?= $(CORR_DIR)
CHECK_HRX_DIR ?= $(HRX_DIR)
CHECK_HRX_RUN ?= laurel_hrx
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The checks read the layout outputs as they are and never start the flow.
need_files = for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done

# Shift patterns through every chain of both levels
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_BENCH := tb/scan_shift_tb.sv
CHECK_HRX_SCAN_LOG ?= $(CHECK_HRX_DIR)/logs/5_scan_stitch.log

SCAN_CORR_RUN = $(SCAN_BENCH) $(CHECK_CORR_DIR)/final.v $(SIM_KIT_FILES) -f $(SCAN_DIR)/laurel_corr.args
SCAN_HRX_RUN = -DSCAN_TOP $(SCAN_BENCH) $(CHECK_HRX_DIR)/final.v $(CHECK_CORR_DIR)/final.v $(SIM_KIT_FILES) \
	-f $(SCAN_DIR)/laurel_hrx.args
SCAN_BAD_RUN = $(SCAN_BENCH) $(SCAN_DIR)/bad/laurel_corr.v $(SIM_KIT_FILES) -f $(SCAN_DIR)/bad/laurel_corr.args

.PHONY: scan-shift scan-shift-bad
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(call need_files,scan-shift,$(CHECK_CORR_DIR)/final.v $(CHECK_HRX_DIR)/final.v \
		$(CHECK_CORR_DIR)/logs/5_scan_stitch.log $(CHECK_HRX_SCAN_LOG) $(SIM_KIT_FILES))
	@echo "scan-shift: laurel_corr chains from $(CHECK_CORR_DIR)"
	@flow/scan_chains.py $(CHECK_CORR_DIR)/final.v --module laurel_corr --chains 2 \
		--log $(CHECK_CORR_DIR)/logs/5_scan_stitch.log --plusargs $(SCAN_DIR)/laurel_corr.args
	$(call run_four_state,scan-shift laurel_corr,scan_shift_tb,$(SCAN_CORR_RUN),$(SCAN_DIR)/laurel_corr.log,scan_shift,PASS)
	@echo "scan-shift: laurel_hrx chains from $(CHECK_HRX_DIR) and $(CHECK_HRX_SCAN_LOG), with the partition's netlist"
	@flow/scan_chains.py $(CHECK_HRX_DIR)/final.v --module laurel_hrx --chains 10 \
		--log $(CHECK_HRX_SCAN_LOG) --plusargs $(SCAN_DIR)/laurel_hrx.args \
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
# The RTL, testbench and case folders can be those of a patched copy. The
# file lists name rtl/ paths, which are moved into XPROP_RTL_DIR.
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_TEST ?= core_reset
XPROP_RTL_DIR ?= rtl
XPROP_TB_DIR ?= tb
XPROP_CASES ?= tests/cases
XPROP_RTL_LISTS = $(patsubst rtl/%,$(XPROP_RTL_DIR)/%,$(SIM_RTL_LISTS))
XPROP_RTL = $(patsubst rtl/%,$(XPROP_RTL_DIR)/%,$(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(XPROP_RTL_LISTS) \
	2>/dev/null | awk '!seen[$$0]++'))
XPROP_BENCH = $(XPROP_TB_DIR)/laurel_hrx_tb.sv $(XPROP_TB_DIR)/xprop_monitor.sv -DFUNCTIONAL
XPROP_PLUSARGS = +test=$(XPROP_TEST) +period_ns=$(SIM_PERIOD_NS) \
	$(if $(filter-out tests/cases tests/cases/,$(XPROP_CASES)),+cases=$(XPROP_CASES)/)
XPROP_BAD_RTL := $(XPROP_DIR)/bad/laurel_hrx_schedule.sv

XPROP_RTL_RUN = $(XPROP_BENCH) $(XPROP_RTL) $(SIM_KIT_FILES) $(XPROP_PLUSARGS)
XPROP_NETLIST_RUN = $(XPROP_BENCH) $(filter-out $(XPROP_RTL_DIR)/corr/%,$(XPROP_RTL)) $(CHECK_CORR_DIR)/synth.v \
	$(SIM_KIT_FILES) $(XPROP_PLUSARGS)
XPROP_BAD_RUN = $(XPROP_BENCH) $(patsubst $(XPROP_RTL_DIR)/top/laurel_hrx_schedule.sv,$(XPROP_BAD_RTL),$(XPROP_RTL)) \
	$(SIM_KIT_FILES) $(XPROP_PLUSARGS)

# Cases away from tests/cases need a testbench that reads +cases
xprop_cases = $(call need_files,$(1),$(XPROP_RTL_LISTS) $(XPROP_CASES)/$(XPROP_TEST)/events.hex \
	$(XPROP_CASES)/$(XPROP_TEST)/expect.hex $(filter %.sv,$(XPROP_BENCH))); \
	if [ -n "$(filter +cases=%,$(XPROP_PLUSARGS))" ] && ! grep -q '"cases=' $(XPROP_TB_DIR)/laurel_hrx_tb.sv; then \
		echo "$(1): $(XPROP_TB_DIR)/laurel_hrx_tb.sv does not read +cases, so it cannot take $(XPROP_CASES)"; exit 1; \
	fi; \
	echo "$(1): RTL from $(XPROP_RTL_DIR), testbench from $(XPROP_TB_DIR), cases from $(XPROP_CASES)"

.PHONY: xprop xprop-bad
xprop:
	@mkdir -p $(XPROP_DIR)
	@$(call xprop_cases,xprop)
	@$(call need_files,xprop,$(CHECK_CORR_DIR)/synth.v $(SIM_KIT_FILES))
	$(call run_four_state,xprop RTL,laurel_hrx_tb,$(XPROP_RTL_RUN),$(XPROP_DIR)/rtl.log,xprop,PASS)
	$(call run_four_state,xprop laurel_corr netlist,laurel_hrx_tb,$(XPROP_NETLIST_RUN),$(XPROP_DIR)/corr_netlist.log,xprop,PASS)

# Drop the reset of the schedule's has_previous flag
xprop-bad:
	@mkdir -p $(dir $(XPROP_BAD_RTL))
	@$(call xprop_cases,xprop-bad)
	@$(call need_files,xprop-bad,$(SIM_KIT_FILES))
	@sed -e "/has_previous <= 1'b0;/d" $(XPROP_RTL_DIR)/top/laurel_hrx_schedule.sv > $(XPROP_BAD_RTL)
	@! cmp -s $(XPROP_RTL_DIR)/top/laurel_hrx_schedule.sv $(XPROP_BAD_RTL) || { echo "xprop-bad: no reset line to remove"; exit 1; }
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

# Own timing, power and correlation checks
# Each reads the sign-off runs where they match the layout, and the flow's
# outputs otherwise, and says which it used.
SIGNOFF_RUNS ?= $(BUILD_ROOT)/signoff
SIGNOFF_RUN := signoff run -j 4
STA_RUN := sta -no_init -no_splash -threads 4 -exit
PARTITION_COPIES := u_corr0 u_corr1 u_corr2 u_corr3

# Run a check on a faulty input, which must fail with the given words
# $(1) target, $(2) command, $(3) log, $(4) words of the expected failure
define expect_failure
	@echo "$(1): running the check on a faulty input, log in $(3)"
	@if $(2) > $(3) 2>&1; then cat $(3); echo "$(1): the check passed a faulty input"; exit 1; fi
	@cat $(3)
	@grep -q '$(4)' $(3) || { echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): the check failed the faulty input, as it must"
endef

# Flat timing of the top with the four routed partitions, each mode and corner
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_BAD_DIR := $(CHECK_DIR)/flat_bad
flat_timing = $(CHECK_PYTHON) flow/flat_timing.py --top-dir $(CHECK_HRX_DIR) --partition-dir $(CHECK_CORR_DIR) \
	--signoff-dir $(SIGNOFF_RUNS) --top-run $(CHECK_HRX_RUN) --srams $(CORR_SRAMS) $(HRX_SRAMS) --sta "$(STA_RUN)"

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@$(flat_timing) --out $(FLAT_DIR)

# Shorten the core clock to 6 ns, which the layout cannot meet
flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)/constraints
	@sed -e 's/^set core_period .*/set core_period 6.0/' constraints/laurel_hrx_func.sdc \
		> $(FLAT_BAD_DIR)/constraints/laurel_hrx_func.sdc
	@! cmp -s constraints/laurel_hrx_func.sdc $(FLAT_BAD_DIR)/constraints/laurel_hrx_func.sdc \
		|| { echo "flat-timing-bad: no clock period to change"; exit 1; }
	$(call expect_failure,flat-timing-bad,$(flat_timing) --sdc-dir $(FLAT_BAD_DIR)/constraints --modes func \
		--corners slow_1p08V_125C --out $(FLAT_BAD_DIR)/run,$(FLAT_BAD_DIR)/check.log,flat_timing: FAIL: negative slack)

# Static IR drop of the partition and the top together
IR_DIR := $(CHECK_DIR)/ir
ir_hierarchy = $(CHECK_PYTHON) flow/ir_hierarchy.py --instances $(PARTITION_COPIES)

.PHONY: ir-hierarchy ir-hierarchy-bad
ir-hierarchy:
	@$(ir_hierarchy) --top-run $(SIGNOFF_RUNS)/$(CHECK_HRX_RUN) --partition-run $(SIGNOFF_RUNS)/laurel_corr

# Reports in which the partition drops 1.6% on VDD and the top 1.0%
ir-hierarchy-bad:
	@$(CHECK_PYTHON) flow/ir_fault.py $(IR_DIR)/bad
	$(call expect_failure,ir-hierarchy-bad,$(ir_hierarchy) --top-run $(IR_DIR)/bad/laurel_hrx \
		--partition-run $(IR_DIR)/bad/laurel_corr,$(IR_DIR)/bad/check.log,ir_hierarchy: FAIL: over 2.5%)

# Wire delay on global routes against extraction, layer by layer
RC_DIR := $(CHECK_DIR)/rc
rc_correlation = $(CHECK_PYTHON) flow/rc_correlation.py --partition-dir $(CHECK_CORR_DIR) --tech-dir $(TECH_DIR) \
	--signoff-dir $(SIGNOFF_RUNS) --pnr "$(PNR_RUN)"

.PHONY: rc-correlation rc-correlation-bad
rc-correlation:
	@$(call need_files,rc-correlation,$(TECH_DIR)/dont_use.txt)
	@$(rc_correlation) --level laurel_corr $(CHECK_CORR_DIR) --level laurel_hrx $(CHECK_HRX_DIR) --out $(RC_DIR)

# Take the partition's own global-route estimate as its extraction, which
# must pass, then the same parasitics with every capacitance doubled
RC_BAD_DIR := $(RC_DIR)/bad

rc-correlation-bad:
	@mkdir -p $(RC_BAD_DIR)
	@$(call need_files,rc-correlation-bad,$(TECH_DIR)/dont_use.txt)
	@echo "rc-correlation-bad: the estimate against itself, log in $(RC_BAD_DIR)/control.log"
	@$(rc_correlation) --level laurel_corr $(CHECK_CORR_DIR) --estimate-spef $(RC_BAD_DIR)/estimate.spef \
		--spef $(RC_BAD_DIR)/estimate.spef --out $(RC_BAD_DIR)/control > $(RC_BAD_DIR)/control.log 2>&1 \
		|| { cat $(RC_BAD_DIR)/control.log; echo "rc-correlation-bad: the estimate failed against itself"; exit 1; }
	@grep -A8 '^level' $(RC_BAD_DIR)/control.log
	@sed -e '0,/^\*C_UNIT .*/s//*C_UNIT 2 PF/' $(RC_BAD_DIR)/estimate.spef > $(RC_BAD_DIR)/doubled.spef
	$(call expect_failure,rc-correlation-bad,$(rc_correlation) --level laurel_corr $(CHECK_CORR_DIR) \
		--spef $(RC_BAD_DIR)/doubled.spef --out $(RC_BAD_DIR)/doubled,$(RC_BAD_DIR)/doubled.log,rc_correlation: FAIL: median)

# Fit the estimate's layer RC to the extraction of both levels
# The inputs are copied into RC_FIT_DIR first, and the table is written over
# flow/layer_rc.tcl, which the flow then reads at every stage.
RC_FIT_DIR := $(BUILD_ROOT)/rcfit/fit
RC_TABLE := flow/layer_rc.tcl

.PHONY: fit-layer-rc
fit-layer-rc:
	@$(call need_files,fit-layer-rc,$(TECH_DIR)/dont_use.txt $(TECH_LEF))
	@$(CHECK_PYTHON) flow/fit_layer_rc.py --level laurel_corr $(CHECK_CORR_DIR) --level laurel_hrx $(CHECK_HRX_DIR) \
		--tech-dir $(TECH_DIR) --signoff-dir $(SIGNOFF_RUNS) --lef $(TECH_LEF) --pnr "$(PNR_RUN)" \
		--out $(RC_FIT_DIR) --table $(RC_TABLE)

# Slack at global route against sign-off for the saved worst endpoints
# Without a sign-off run of the layout, each level is timed alone on its
# extraction, the top with the partition's views.
STAGE_DIR := $(CHECK_DIR)/stage
stage_margins = $(CHECK_PYTHON) flow/stage_margins.py --partition-dir $(CHECK_CORR_DIR) \
	--signoff-dir $(SIGNOFF_RUNS) --srams $(CORR_SRAMS) $(HRX_SRAMS) --sta "$(STA_RUN)"

.PHONY: stage-margins stage-margins-bad
stage-margins:
	@$(stage_margins) --level laurel_corr $(CHECK_CORR_DIR) --level laurel_hrx $(CHECK_HRX_DIR) --out $(STAGE_DIR)

# Partition reports that give every endpoint 0.5 ns more slack at global route
stage-margins-bad:
	@mkdir -p $(STAGE_DIR)/bad/laurel_corr
	@$(call need_files,stage-margins-bad,$(wildcard $(CHECK_CORR_DIR)/reports/8_global_route_endpoints_*.rpt))
	@for report in $(CHECK_CORR_DIR)/reports/8_global_route_endpoints_*.rpt; do \
		awk '$$NF ~ /^\((MET|VIOLATED)\)$$/ { $$(NF-1) = sprintf("%.2f", $$(NF-1) + 0.5) } { print }' $$report \
			> $(STAGE_DIR)/bad/laurel_corr/$$(basename $$report); \
	done
	$(call expect_failure,stage-margins-bad,$(stage_margins) --level laurel_corr $(CHECK_CORR_DIR) \
		--staged-dir $(STAGE_DIR)/bad --out $(STAGE_DIR)/bad_timing,$(STAGE_DIR)/bad/check.log,stage_margins: FAIL: .* moved more than)

# Long nets' capacitance at each corner, global-route estimate against the
# sign-off runs' extraction (a report with no bar of its own)
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
corner_capacitance = $(CHECK_PYTHON) flow/corner_capacitance.py --label $(1) --def $(2)/final.def \
	--estimate $(2)/8_global_route_estimate_slow_1p08V_125C.spef --run-def $(SIGNOFF_RUNS)/$(1)/layout/final.def \
	--extracted $(foreach corner,$(CORNER_NAMES),$(corner)=$(SIGNOFF_RUNS)/$(1)/parasitics/$(corner).spef)

.PHONY: corner-capacitance
corner-capacitance:
	@$(call corner_capacitance,laurel_corr,$(CHECK_CORR_DIR))
	@$(call corner_capacitance,laurel_hrx,$(CHECK_HRX_DIR))

# Floorplan check of the top on the DEF named, without starting the flow
# A routed DEF also holds the clock tree, hold buffers, diodes and fill. The
# check leaves fill and decap out of the utilization, and every other item
# reads the same on the placed and the routed DEF.
FLOORPLAN_DIR := $(CHECK_DIR)/floorplan
CHECK_HRX_DEF ?= $(CHECK_HRX_DIR)/final.def
check_floorplan_top = LEVEL=laurel_hrx BUILD_DIR=$(CHECK_HRX_DIR) TECH_DIR=$(TECH_DIR) \
	PARTITION_DIR=$(CHECK_CORR_DIR)/abstract CHECK_DEF=$(1) $(CHECKER) flow/check_floorplan.tcl

.PHONY: check-floorplan-top check-floorplan-top-bad
check-floorplan-top:
	@mkdir -p $(FLOORPLAN_DIR)
	@$(call need_files,check-floorplan-top,$(CHECK_HRX_DEF) $(CHECK_CORR_DIR)/abstract/laurel_corr.lef)
	@echo "check-floorplan-top: laurel_hrx $(CHECK_HRX_DEF), log in $(FLOORPLAN_DIR)/laurel_hrx.log"
	@$(call check_floorplan_top,$(CHECK_HRX_DEF)) > $(FLOORPLAN_DIR)/laurel_hrx.log 2>&1; status=$$?; \
	grep check_floorplan $(FLOORPLAN_DIR)/laurel_hrx.log; \
	[ $$status -eq 0 ] && grep -q '^check_floorplan: all checks passed' $(FLOORPLAN_DIR)/laurel_hrx.log \
		|| { echo "check-floorplan-top: FAIL, exit $$status"; exit 1; }

# Move the second partition off the grid by a third of a site
FLOORPLAN_BAD_DEF := $(FLOORPLAN_DIR)/bad/partition_off_grid.def

check-floorplan-top-bad:
	@mkdir -p $(FLOORPLAN_DIR)/bad
	@$(call need_files,check-floorplan-top-bad,$(CHECK_HRX_DEF))
	@flow/floorplan_fault.py $(CHECK_HRX_DEF) $(FLOORPLAN_BAD_DEF) partition_off_grid
	$(call expect_failure,check-floorplan-top-bad, \
		$(call check_floorplan_top,$(FLOORPLAN_BAD_DEF)),$(FLOORPLAN_DIR)/bad/check.log,check_floorplan: FAIL: partition u_corr1 origin)

OWN_CHECKS := flat-timing ir-hierarchy rc-correlation stage-margins
project-checks: $(OWN_CHECKS)
project-checks-bad: $(OWN_CHECKS:%=%-bad)

# Whole sign-off: both levels from the RTL to GDS, sign-off of each
# configuration in turn, then every project check with its faulty twins
# A failed sign-off run or check does not stop the others, so that all
# results are printed together, and the target fails at the end. The release
# check compares the layouts with the frozen checksums of the release.
SIGNOFF_CONFIGS ?= signoff/laurel_corr.toml signoff/laurel_hrx.toml
SIGNOFF_CHECKS ?= $(OWN_CHECKS) scan-shift xprop tm2-spacing check-floorplan check-floorplan-top corner-capacitance \
	count-proofs gating-compare power-sum xprop-bad tm2-spacing-bad flat-timing-bad check-floorplan-top-bad \
	power-sum-bad respin-compare respin-compare-bad respin-compare-masked respin-table-bad release-check release-check-bad

.PHONY: signoff signoff-steps
signoff:
	$(MAKE) --no-print-directory route gds corr-views
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p $(CHECK_DIR)
	@: > $(CHECK_DIR)/signoff.txt; failed=0; \
	for step in $(SIGNOFF_CONFIGS) $(SIGNOFF_CHECKS); do \
		echo "signoff: $$step"; \
		start=$$(date +%s); \
		log=$(CHECK_DIR)/signoff_$$(basename $$step .toml).log; \
		case $$step in \
			*.toml) $(SIGNOFF_RUN) $$step 2>&1 | tee $$log;; \
			*) $(MAKE) --no-print-directory $$step 2>&1 | tee $$log;; \
		esac; \
		if [ $${PIPESTATUS[0]} -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		detail=$$(grep -v -e '^make' -e '^ *$$' $$log | tail -1 | cut -c1-100); \
		printf '%-26s %-5s %6d s  %s\n' $$step $$verdict $$(( $$(date +%s) - start )) "$$detail" >> $(CHECK_DIR)/signoff.txt; \
	done; \
	echo "signoff: results"; cat $(CHECK_DIR)/signoff.txt; \
	echo "signoff: $$failed of $$(wc -l < $(CHECK_DIR)/signoff.txt) steps failed"; \
	[ $$failed -eq 0 ]

# Top-level DRC with the kit's extra rules, on a copy of the routed top
# The copy holds the layout still for the hours that the run takes. The
# partition's GDS is judged by its own sign-off run, whose report goes along.
EXTRA_DRC_DIR := $(BUILD_ROOT)/extra_drc

# Give the run four threads for its tiled spacing checks
# On one thread the tops of releases 1.5 and 1.5.1 took over 4.5 hours
# each, more than a working session leaves beside a release run.
EXTRA_DRC_JOBS ?= 4
EXTRA_DRC_HRX_DIR ?= $(HRX_DIR)
EXTRA_DRC_SYNTH ?= $(HRX_DIR)/synth.v

.PHONY: extra-rules-drc
extra-rules-drc:
	@$(call need_files,extra-rules-drc,$(EXTRA_DRC_HRX_DIR)/final.gds $(EXTRA_DRC_HRX_DIR)/final.def $(EXTRA_DRC_SYNTH) \
		$(CORR_DIR)/final.gds $(PARTITION_VIEWS) $(SIGNOFF_RUNS)/laurel_corr/report.json)
	@rm -rf $(EXTRA_DRC_DIR)
	@mkdir -p $(EXTRA_DRC_DIR)/hrx $(EXTRA_DRC_DIR)/corr $(EXTRA_DRC_DIR)/abstract
	@cp $(EXTRA_DRC_HRX_DIR)/final.gds $(EXTRA_DRC_HRX_DIR)/final.def $(EXTRA_DRC_DIR)/hrx/
	@cp $(EXTRA_DRC_SYNTH) $(EXTRA_DRC_DIR)/hrx/synth.v
	@cp $(CORR_DIR)/final.gds $(SIGNOFF_RUNS)/laurel_corr/report.json $(EXTRA_DRC_DIR)/corr/
	@cp $(PARTITION_VIEWS) $(EXTRA_DRC_DIR)/abstract/
	@sha256sum $(EXTRA_DRC_DIR)/hrx/final.def $(EXTRA_DRC_DIR)/hrx/final.gds $(EXTRA_DRC_DIR)/corr/final.gds
	signoff run signoff/laurel_hrx_extra_rules.toml -j $(EXTRA_DRC_JOBS) --only drc --out $(EXTRA_DRC_DIR)/run
