# Continuous integration

CI_DIR := $(BUILD_ROOT)/ci
CI_JOBS ?= 4
SIGNOFF := signoff run -j $(CI_JOBS)

# Mutants take about 50 bench runs at each level, so they get more cores
CI_MUTANT_JOBS ?= 12

# Last checkpoints of the partition flow in CI
CORR_PLACED := $(CORR_DIR)/4_global_place
CORR_STITCHED := $(CORR_DIR)/5_scan_stitch

# Placed check of one level
# $(1) level folder, $(2) module
define placed_check
$(1)/check_placed.log: $(1)/4_global_place.odb flow/check_placed.tcl flow/settings.tcl
	@echo "placed check: $(2) 4_global_place"
	@LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) CHECKPOINT=$(1)/4_global_place.odb \
		$$(PNR_RUN) flow/check_placed.tcl > $$@.tmp 2>&1 || { grep -E 'check_placed|Error' $$@.tmp || tail -5 $$@.tmp; exit 1; }
	@grep check_placed $$@.tmp
	@mv $$@.tmp $$@
endef

$(eval $(call placed_check,$(CORR_DIR),laurel_corr))
$(eval $(call placed_check,$(HRX_DIR),laurel_hrx))

# Bad inputs of the placed check
PLACED_BAD_DIR := $(CORR_DIR)/placed_bad
PLACED_FAULTS := macro_off_grid macro_overlap supply_open

$(PLACED_BAD_DIR)/%.odb: $(CORR_PLACED).odb flow/placed_fault.tcl
	@mkdir -p $(dir $@)
	@CHECKPOINT=$< FAULT=$* OUTPUT=$@ $(PNR_RUN) flow/placed_fault.tcl > $(PLACED_BAD_DIR)/$*.fault.log 2>&1 \
		|| { tail -20 $(PLACED_BAD_DIR)/$*.fault.log; exit 1; }

# A constraint on a misspelt port
$(PLACED_BAD_DIR)/unmatched.sdc: constraints/laurel_corr_flow.sdc
	@mkdir -p $(dir $@)
	@{ cat $<; echo 'set_false_path -hold -from [get_ports {bc_sampel[*]}]'; } > $@

# Output delays dropped, which leaves the outputs unconstrained
$(PLACED_BAD_DIR)/unconstrained.sdc: constraints/laurel_corr_flow.sdc constraints/laurel_corr.sdc
	@mkdir -p $(dir $@)
	@sed -e '/^set_output_delay/d' constraints/laurel_corr.sdc > $(PLACED_BAD_DIR)/laurel_corr_no_output_delay.sdc
	@sed -e 's#constraints/laurel_corr.sdc#$(PLACED_BAD_DIR)/laurel_corr_no_output_delay.sdc#' $< > $@

# Run the placed check on one bad input, which must fail on the named check
# $(1) case, $(2) checkpoint, $(3) constraints, $(4) words of the failing check
define expect_placed_failure
	@if LEVEL=laurel_corr BUILD_DIR=$(CORR_DIR) TECH_DIR=$(TECH_DIR) CHECKPOINT=$(2) CHECK_SDC=$(3) \
		$(PNR_RUN) flow/check_placed.tcl > $(PLACED_BAD_DIR)/$(1).log 2>&1; then \
		echo "placed check bad: $(1) passed the check"; exit 1; \
	fi
	@grep -q 'check_placed: FAIL: .*$(4)' $(PLACED_BAD_DIR)/$(1).log \
		|| { echo "placed check bad: $(1) failed for another reason"; tail -20 $(PLACED_BAD_DIR)/$(1).log; exit 1; }
	@echo "placed check bad: $(1) fails: $$(grep -m 1 'check_placed: FAIL' $(PLACED_BAD_DIR)/$(1).log | cut -d' ' -f3- | cut -c1-120)"
endef

.PHONY: corr-placed-check hrx-placed-check corr-placed-check-bad
corr-placed-check: $(CORR_DIR)/check_placed.log
hrx-placed-check: $(HRX_DIR)/check_placed.log

corr-placed-check-bad: $(PLACED_FAULTS:%=$(PLACED_BAD_DIR)/%.odb) $(PLACED_BAD_DIR)/unmatched.sdc \
		$(PLACED_BAD_DIR)/unconstrained.sdc
	$(call expect_placed_failure,unmatched,$(CORR_PLACED).odb,$(PLACED_BAD_DIR)/unmatched.sdc,match nothing)
	$(call expect_placed_failure,unconstrained,$(CORR_PLACED).odb,$(PLACED_BAD_DIR)/unconstrained.sdc,unconstrained endpoints)
	$(call expect_placed_failure,macro_off_grid,$(PLACED_BAD_DIR)/macro_off_grid.odb,constraints/laurel_corr_flow.sdc,site columns)
	$(call expect_placed_failure,macro_overlap,$(PLACED_BAD_DIR)/macro_overlap.odb,constraints/laurel_corr_flow.sdc,overlap)
	$(call expect_placed_failure,supply_open,$(PLACED_BAD_DIR)/supply_open.odb,constraints/laurel_corr_flow.sdc,supply pins open)

# Netlist of the stitched partition
$(CORR_STITCHED).v: $(CORR_STITCHED).odb flow/write_netlist.tcl
	@CHECKPOINT=$< NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(CORR_DIR)/logs/netlist.log 2>&1 \
		|| { tail -20 $(CORR_DIR)/logs/netlist.log; exit 1; }

# Equivalence of the stitched partition with its RTL, in functional mode
# The RTL ties the scan outputs to 0, so they are left out of both sides.
.PHONY: corr-equiv corr-equiv-bad
corr-equiv: $(CORR_STITCHED).v $(CORR_DIR)/files.f
	@echo "equivalence: laurel_corr $(notdir $(CORR_STITCHED)) against the RTL"
	$(call run_equivalence,laurel_corr,$(CORR_DIR)/equiv,$<,$(CORR_DIR)/files.f,$(CORR_LIBS),core_clk,scan_out,scan_en=0,equivalent)

# One NAND gate turned into a NOR must be found
corr-equiv-bad: $(CORR_STITCHED).v $(CORR_DIR)/files.f
	@mkdir -p $(CORR_DIR)/equiv_bad_netlist
	@sed -e '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > $(CORR_DIR)/equiv_bad_netlist/net.v
	@echo "equivalence: laurel_corr with one gate changed"
	$(call run_equivalence,laurel_corr,$(CORR_DIR)/equiv_bad,$(CORR_DIR)/equiv_bad_netlist/net.v,$(CORR_DIR)/files.f,$(CORR_LIBS),core_clk,scan_out,scan_en=0,different)

# Early sign-off of each level, each into a folder of its own
.PHONY: corr-early hrx-early
corr-early: $(CORR_STITCHED).odb
	$(SIGNOFF) signoff/laurel_corr.toml --early $(CORR_STITCHED).def --out $(CI_DIR)/signoff/laurel_corr.early

hrx-early: $(HRX_DIR)/synth.v
	$(SIGNOFF) signoff/laurel_hrx.toml --early $< --out $(CI_DIR)/signoff/laurel_hrx.early

# CI steps in order
.PHONY: ci ci-bench ci-partition ci-model ci-proofs ci-flow ci-equiv ci-early ci-floorplan
.PHONY: ci-mutants ci-partition-mutants
ci-bench:
	$(SIGNOFF) signoff/laurel_hrx.toml --only lock,design,bench,coverage --out $(CI_DIR)/signoff/laurel_hrx.bench

ci-partition:
	$(SIGNOFF) signoff/laurel_corr.toml --only lock,design,bench,coverage --out $(CI_DIR)/signoff/laurel_corr.bench

ci-mutants:
	signoff run -j $(CI_MUTANT_JOBS) signoff/laurel_hrx.toml --only mutants --out $(CI_DIR)/signoff/laurel_hrx.mutants

ci-partition-mutants:
	signoff run -j $(CI_MUTANT_JOBS) signoff/laurel_corr.toml --only mutants --out $(CI_DIR)/signoff/laurel_corr.mutants

# Test cases written again from the model
# The model writes into a scratch copy of itself, so the committed cases are
# compared, not overwritten.
CASES_CHECK_DIR := $(BUILD_ROOT)/cases_check
CASES_FRESH := $(CASES_CHECK_DIR)/fresh/tests/cases

# Compare a case folder with the fresh one
# $(1) check name, $(2) folder, $(3) log
cases_compare = if diff -r -x __pycache__ $(2) $(CASES_FRESH) > $(3) 2>&1; then \
		echo "$(1): $(2) equals the cases that the model writes"; \
	else \
		echo "$(1): $(2) differs from the cases that the model writes, in $$(grep -c '^diff\|^Only' $(3)) files:"; \
		grep '^diff\|^Only' $(3) | head -10; exit 1; \
	fi

.PHONY: cases-fresh cases-check cases-check-bad
cases-fresh:
	@rm -rf $(CASES_CHECK_DIR)/fresh
	@mkdir -p $(CASES_CHECK_DIR)/fresh/tests/cases
	@cp -r model $(CASES_CHECK_DIR)/fresh/
	@echo "cases-check: writing every case from the model into $(CASES_FRESH)"
	@cd $(CASES_CHECK_DIR)/fresh && $(MODEL_PYTHON) -m model.gen_cases > ../gen_cases.log 2>&1 \
		|| { tail -20 $(CASES_CHECK_DIR)/gen_cases.log; exit 1; }
	@grep "^cases:" $(CASES_CHECK_DIR)/gen_cases.log

cases-check: cases-fresh
	@$(call cases_compare,cases-check,tests/cases,$(CASES_CHECK_DIR)/diff.txt)

# Change one expected word of the workload in a copy of the cases
cases-check-bad: cases-fresh
	@rm -rf $(CASES_CHECK_DIR)/changed
	@cp -r tests/cases $(CASES_CHECK_DIR)/changed
	@sed -i '2s/^\(.\{19\}\)./\1x/' $(CASES_CHECK_DIR)/changed/workload/expect.hex
	@! cmp -s tests/cases/workload/expect.hex $(CASES_CHECK_DIR)/changed/workload/expect.hex \
		|| { echo "cases-check-bad: the copy did not change"; exit 1; }
	@if ( $(call cases_compare,cases-check-bad,$(CASES_CHECK_DIR)/changed,$(CASES_CHECK_DIR)/bad_diff.txt) ); then \
		echo "cases-check-bad: a changed case was not found"; exit 1; \
	fi
	@grep -q 'changed/workload/expect.hex' $(CASES_CHECK_DIR)/bad_diff.txt \
		|| { echo "cases-check-bad: the comparison failed for another reason"; exit 1; }
	@echo "cases-check-bad: the changed case fails the comparison, as it must"

# Tracker mutants that the trackers case must catch
# Each copy gives the tracker a MUTANT parameter and sets it in lane 2, the
# lane of both survivors. The partition is one module, so the change acts in
# all four partitions, as in the partition's draw, while the top's draw changed
# u_corr1 alone. The copy without a change must pass, so that a failure comes
# from the mutant and not from the copy.
CASE_MUTANTS_DIR := $(BUILD_ROOT)/case_mutants

MUTANT_PARAMETER := -e "s/^  parameter bit PASS2 = 1'b0$$/  parameter bit PASS2  = 1'b0,\n  parameter bit MUTANT = 1'b0/"
TRACKER_EDIT_above_previous := $(MUTANT_PARAMETER) \
	-e "s/above_detect && above_previous && /above_detect \&\& (above_previous || MUTANT) \&\& /"
TRACKER_EDIT_late_limit := $(MUTANT_PARAMETER) \
	-e "/^      within_limit   <= (delay <= limit);$$/d" \
	-e "/^  \/\/ Decide the update$$/i\  always_ff @(posedge decision_clk) if (MUTANT ? !compare : compare) within_limit <= (delay <= limit);\n"
CORR_EDIT_above_previous := -e "s/\.PASS2 (1'b0)/.PASS2 (1'b0), .MUTANT (l == 2)/"
CORR_EDIT_late_limit := -e "s/\.PASS2 (1'b1)/.PASS2 (1'b1), .MUTANT (l == 2)/"

# Copy the RTL with one mutant, or none, and run the trackers case on it
# $(1) mutant or none, $(2) verdict the bench must give, $(3) user whose
# report must differ
define case_mutant_run
	@rm -rf $(CASE_MUTANTS_DIR)/$(1)
	@mkdir -p $(CASE_MUTANTS_DIR)/$(1)
	@cp -r rtl $(CASE_MUTANTS_DIR)/$(1)/rtl
	@for list in corr top; do \
		sed -e 's#^rtl/#$(CASE_MUTANTS_DIR)/$(1)/rtl/#' rtl/$$list/files.f > $(CASE_MUTANTS_DIR)/$(1)/$$list.f; \
	done
	$(if $(TRACKER_EDIT_$(1)),@sed $(TRACKER_EDIT_$(1)) rtl/corr/laurel_corr_tracker.sv \
		> $(CASE_MUTANTS_DIR)/$(1)/rtl/corr/laurel_corr_tracker.sv)
	$(if $(CORR_EDIT_$(1)),@sed $(CORR_EDIT_$(1)) rtl/corr/laurel_corr.sv > $(CASE_MUTANTS_DIR)/$(1)/rtl/corr/laurel_corr.sv)
	@[ $$(grep -c MUTANT $(CASE_MUTANTS_DIR)/$(1)/rtl/corr/laurel_corr_tracker.sv) -eq $(if $(TRACKER_EDIT_$(1)),2,0) ] \
		&& [ $$(grep -c 'MUTANT (l == 2)' $(CASE_MUTANTS_DIR)/$(1)/rtl/corr/laurel_corr.sv) -eq $(if $(CORR_EDIT_$(1)),1,0) ] \
		|| { echo "case-mutants: the edits of $(1) did not match the RTL"; exit 1; }
	@echo "case-mutants: running trackers on the RTL with mutant $(1)"
	@$(MAKE) --no-print-directory sim TEST=trackers SIM_JOBS=4 SIM_DIR=$(CASE_MUTANTS_DIR)/$(1)/sim \
		SIM_RTL_LISTS="$(CASE_MUTANTS_DIR)/$(1)/corr.f $(CASE_MUTANTS_DIR)/$(1)/top.f" \
		> $(CASE_MUTANTS_DIR)/$(1)/run.log 2>&1; \
	verdict=$$(grep -o '^BENCH [A-Z]*' $(CASE_MUTANTS_DIR)/$(1)/sim/trackers.log 2>/dev/null | tail -1 | cut -c7-); \
	first=$$(grep -m 1 '^MISMATCH' $(CASE_MUTANTS_DIR)/$(1)/sim/trackers.log 2>/dev/null | cut -c1-140); \
	echo "case-mutants: $(1) gives $${verdict:-no verdict}$${first:+, first $$first}"; \
	[ "$$verdict" = $(2) ] || { echo "case-mutants: $(1) must give $(2), log in $(CASE_MUTANTS_DIR)/$(1)"; tail -5 $(CASE_MUTANTS_DIR)/$(1)/run.log; exit 1; }
	$(if $(3),@grep -q '^MISMATCH .*: user $(3) word' $(CASE_MUTANTS_DIR)/$(1)/sim/trackers.log \
		|| { echo "case-mutants: $(1) does not change the report of user $(3)"; exit 1; })
endef

.PHONY: case-mutants
case-mutants:
	$(call case_mutant_run,none,PASS)
	$(call case_mutant_run,above_previous,FAIL,8)
	$(call case_mutant_run,late_limit,FAIL,5)

ci-model: model-check model-check-bad cases-check cases-check-bad case-mutants

ci-proofs: mutant-proofs mutant-proofs-bad mutant-weaknesses count-proofs count-proofs-bad decoder-bench decoder-bench-bad \
	schedule-proof schedule-proof-bad peak-assertions-bad width-bounds width-bounds-bad width-assertions-bad \
	stream-bench stream-bench-bad report-bench report-bench-bad

ci-flow: $(CORR_STITCHED).odb corr-placed-check corr-placed-check-bad spare-reach-bad

ci-equiv: corr-equiv

ci-early: corr-early hrx-early

ci-floorplan: corr-check check-floorplan-bad

CI_STEPS ?= ci-bench ci-partition ci-model ci-proofs ci-flow ci-equiv ci-early ci-floorplan \
	ci-mutants ci-partition-mutants

# Run the steps one at a time, stop at the first failure and print their times
ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/steps.txt; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ $$failed -gt 0 ]; then printf '%-22s not run\n' $$step >> $(CI_DIR)/steps.txt; continue; fi; \
		echo "ci: $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then verdict=pass; passed=$$((passed + 1)); \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		seconds=$$(( $$(date +%s) - start )); \
		printf '%-22s %-7s %5d s\n' $$step $$verdict $$seconds | tee -a $(CI_DIR)/steps.txt; \
	done; \
	echo "ci: step times"; cat $(CI_DIR)/steps.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

