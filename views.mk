# Hand-off views

VIEWS_DIR := $(BUILD_ROOT)/views
VIEWS_OPENROAD := openroad -no_splash -no_init -threads 4 -exit
comma := ,
space := $(subst ,, )

# The top's views and the sign-off run that goes with them
VIEWS_HRX_DIR ?= $(CHECK_HRX_DIR)
VIEWS_HRX_RUN ?= laurel_hrx
VIEWS_LEVELS = --level laurel_corr $(CHECK_CORR_DIR) $(subst $(space),$(comma),$(CORR_SRAMS)) \
	--level laurel_hrx $(VIEWS_HRX_DIR) $(subst $(space),$(comma),$(HRX_SRAMS)) --run laurel_hrx $(VIEWS_HRX_RUN)

# Stage margins as built, kept with their verdict
# The check fails while its misses stand in signoff/pending, so its report is
# kept whatever the verdict, and only a run that stopped short stops the views.
STAGE_REPORT := $(STAGE_DIR)/report.txt

$(STAGE_DIR)/report.stamp: FORCE
	@$(STAMP) $@ flow/stage_margins.py flow/flat_timing.py flow/flat_timing.tcl \
		$(CHECK_CORR_DIR)/final.def $(CHECK_HRX_DIR)/final.def $(PARTITION_VIEWS) \
		$(wildcard $(CHECK_CORR_DIR)/reports/8_global_route_endpoints_*.rpt) \
		$(wildcard $(CHECK_HRX_DIR)/reports/8_global_route_endpoints_*.rpt) \
		$(wildcard $(SIGNOFF_RUNS)/laurel_*/report.json) $(wildcard constraints/*.sdc)

$(STAGE_REPORT): $(STAGE_DIR)/report.stamp
	@mkdir -p $(STAGE_DIR)
	@echo "views: stage margins, report in $@"
	@$(stage_margins) --level laurel_corr $(CHECK_CORR_DIR) --level laurel_hrx $(CHECK_HRX_DIR) \
		--out $(STAGE_DIR) > $@.tmp 2>&1; \
	grep -q -E '^stage_margins: (PASS|FAIL: [0-9]+ endpoints moved)' $@.tmp || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $@

# Views of both levels from their routed layouts and sign-off runs
VIEWS_INPUTS := flow/views.py flow/views_antenna.py flow/views_extract.tcl flow/views_sdc.tcl \
	flow/abstract.tcl flow/settings.tcl flow/layer_rc.tcl $(TECH_FILES) $(PARTITION_LEF) \
	$(foreach level,$(CHECK_CORR_DIR) $(VIEWS_HRX_DIR),$(addprefix $(level)/,final.def final.gds final.v final_pg.v final.odb)) \
	$(wildcard $(SIGNOFF_RUNS)/laurel_*/report.json) $(wildcard constraints/*.sdc)

$(VIEWS_DIR)/views.stamp: FORCE
	@$(STAMP) $@ $(VIEWS_INPUTS)

$(VIEWS_DIR)/manifest.tsv: $(VIEWS_DIR)/views.stamp $(STAGE_REPORT)
	@mkdir -p $(VIEWS_DIR)
	@$(CHECK_PYTHON) flow/views.py $(VIEWS_LEVELS) --partition-lef $(PARTITION_LEF) \
		--signoff-dir $(SIGNOFF_RUNS) --tech-dir $(TECH_DIR) --layer-rc flow/layer_rc.tcl \
		--stage-report $(STAGE_REPORT) --pnr "$(PNR_RUN)" --openroad "$(VIEWS_OPENROAD)" --out $(VIEWS_DIR) \
		2>&1 | tee $(VIEWS_DIR)/views.log; exit $${PIPESTATUS[0]}

.PHONY: views
views: $(VIEWS_DIR)/manifest.tsv

# Handed-off SDC read back on each level's netlist against the project's mode SDC
VIEWS_SDC_DIR := $(CHECK_DIR)/views_sdc
views_sdc_check = $(CHECK_PYTHON) flow/views_sdc_check.py --sta "$(STA_RUN)"
VIEWS_SDC_CORR := $(views_sdc_check) --top laurel_corr --views $(VIEWS_DIR)/laurel_corr --srams $(CORR_SRAMS)
VIEWS_SDC_HRX := $(views_sdc_check) --top laurel_hrx --views $(VIEWS_DIR)/laurel_hrx \
	--partition-views $(VIEWS_DIR)/laurel_corr --srams $(HRX_SRAMS)

.PHONY: views-sdc-check views-sdc-check-bad
views-sdc-check:
	@$(call need_files,views-sdc-check,$(VIEWS_DIR)/manifest.tsv)
	@$(VIEWS_SDC_CORR) --out $(VIEWS_SDC_DIR)
	@$(VIEWS_SDC_HRX) --out $(VIEWS_SDC_DIR)

# A functional top SDC with one budget changed, the test-mode case analysis
# dropped and a port name misspelt
VIEWS_SDC_BAD := $(VIEWS_SDC_DIR)/bad/laurel_hrx_func.sdc

views-sdc-check-bad:
	@$(call need_files,views-sdc-check-bad,$(VIEWS_DIR)/laurel_hrx/laurel_hrx_func.sdc)
	@mkdir -p $(dir $(VIEWS_SDC_BAD))
	@sed -e '0,/^set_input_delay 10.416000/s//set_input_delay 10.516000/' \
		-e '/^set_case_analysis 0 \[get_ports {test_mode}\]$$/d' \
		-e 's/get_ports {report_last}/get_ports {report_lsat}/' \
		$(VIEWS_DIR)/laurel_hrx/laurel_hrx_func.sdc > $(VIEWS_SDC_BAD)
	@test $$(diff $(VIEWS_DIR)/laurel_hrx/laurel_hrx_func.sdc $(VIEWS_SDC_BAD) | grep -c '^<') -eq 5 \
		|| { echo "views-sdc-check-bad: the faults did not all go in"; exit 1; }
	$(call expect_failure,views-sdc-check-bad,$(VIEWS_SDC_HRX) --modes func --sdc $(VIEWS_SDC_BAD) \
		--out $(VIEWS_SDC_DIR)/bad,$(VIEWS_SDC_DIR)/bad/check.log,views_sdc_check: FAIL: )
	@for fault in "report_lsat' not found" "missing set_case_analysis 0" "not in the project's file: set_input_delay 10.516"; do \
		grep -q "$$fault" $(VIEWS_SDC_DIR)/bad/check.log || { echo "views-sdc-check-bad: not found: $$fault"; exit 1; }; \
	done
	@echo "views-sdc-check-bad: all three faults reported"

# Top timed on the partition's Liberty views against flat timing of the same layouts
# The tolerance is three times the largest difference seen on sound views
# (5 ps) and under the 20 ps hold margin of the routed repair, so that a view
# error that could use up that margin fails.
VIEWS_CHECK_DIR := $(CHECK_DIR)/views
VIEWS_TOLERANCE_NS := 0.015
views_check = $(CHECK_PYTHON) flow/views_check.py --views $(VIEWS_DIR) --top-srams $(HRX_SRAMS) \
	--partition-srams $(CORR_SRAMS) --tolerance $(VIEWS_TOLERANCE_NS) --sta "$(STA_RUN)"

.PHONY: views-check views-check-bad
views-check:
	@$(call need_files,views-check,$(VIEWS_DIR)/manifest.tsv)
	@$(views_check) --out $(VIEWS_CHECK_DIR)

# Partition views whose fast Liberty holds the slow corner's delays, as a view
# written with several corners loaded does
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad/laurel_corr
VIEWS_FAST := fast_1p32V_m40C

views-check-bad:
	@$(call need_files,views-check-bad,$(VIEWS_DIR)/manifest.tsv)
	@mkdir -p $(VIEWS_BAD_DIR)
	@ln -sf $(abspath $(VIEWS_DIR))/laurel_corr/laurel_corr.v $(abspath $(VIEWS_DIR))/laurel_corr/laurel_corr_$(VIEWS_FAST).spef \
		$(VIEWS_BAD_DIR)/
	@cp $(VIEWS_DIR)/laurel_corr/laurel_corr_slow_1p08V_125C.lib $(VIEWS_BAD_DIR)/laurel_corr_$(VIEWS_FAST).lib
	$(call expect_failure,views-check-bad,$(views_check) --partition-views $(VIEWS_BAD_DIR) --modes func \
		--corners $(VIEWS_FAST) --out $(VIEWS_CHECK_DIR)/bad/run,$(VIEWS_CHECK_DIR)/bad/check.log,views_check: FAIL: )
