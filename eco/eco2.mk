# ECO 2: packets for users 12 to 15 discarded without a count

ECO2_DIR := $(BUILD_ROOT)/eco2
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED := rtl tb model tests/cases doc/interface.rst

# Patched copy of the RTL, model, testbench and interface
# The frozen sources are copied, the patch set applied, and the test cases
# written again by the patched model, so the bench on the copy judges the
# ECO and the committed cases still judge the base.
$(ECO2_DIR)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO2_PATCHES) eco/eco2.mk \
		$$(find $(ECO2_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(ECO2_DIR)/source.done: $(ECO2_DIR)/source.stamp
	@echo "eco2: copying $(ECO2_COPIED) and applying $(notdir $(ECO2_PATCHES))"
	@rm -rf $(addprefix $(ECO2_DIR)/,rtl tb model tests doc) $@
	@mkdir -p $(ECO2_DIR)/tests $(ECO2_DIR)/doc $(ECO2_DIR)/logs
	@cp -r rtl tb model $(ECO2_DIR)/
	@cp -r tests/cases $(ECO2_DIR)/tests/
	@cp doc/interface.rst $(ECO2_DIR)/doc/
	@for patch in $(ECO2_PATCHES); do \
		patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO2_DIR) < $$patch \
			|| { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco2: writing the test cases from the patched model"
	@start=$$(date +%s); \
	cd $(ECO2_DIR) && $(MODEL_PYTHON) -m model.gen_cases > logs/cases.log 2>&1 \
		|| { tail -20 logs/cases.log; exit 1; }; \
	grep "^cases:" logs/cases.log; \
	echo "eco2: cases written in $$(( $$(date +%s) - start )) s"
	@touch $@

.PHONY: eco2-source
eco2-source: $(ECO2_DIR)/source.done

# Self-checks of the patched model
.PHONY: eco2-model-check eco2-model-check-bad
eco2-model-check: $(ECO2_DIR)/source.done
	@cd $(ECO2_DIR) && $(MODEL_PYTHON) -m model.selfcheck

eco2-model-check-bad: $(ECO2_DIR)/source.done
	@cd $(ECO2_DIR) && $(MODEL_PYTHON) -m model.selfcheck --bad

# Synthesis of the patched RTL
# Sign-off proves the ECO's netlist equal to this one, and the ECO layout
# takes nothing from it.
$(ECO2_DIR)/files.f: designs/laurel_hrx_eco2.json $(ECO2_DIR)/source.done
	@flow/file_list.py $< $@
	@touch $@

$(ECO2_DIR)/synth.stamp: $(ECO2_DIR)/files.f $(TECH_FILES) $(PARTITION_SLOW_LIB) FORCE
	@$(STAMP) $@ $(ECO2_DIR)/files.f $$(grep -v '^+' $(ECO2_DIR)/files.f) $(SYNTH_SCRIPT) tools/tools.mk \
		$(wildcard constraints/laurel_hrx*.sdc) $(TECH_DIR)/dont_use.txt $(PARTITION_SLOW_LIB)

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.stamp
	@echo "synthesis: laurel_hrx with ECO 2"
	$(call run_synthesis,laurel_hrx,$(ECO2_DIR),$(HRX_LIBS),laurel_corr,core_rst_n stream_rst_n,constraints/laurel_hrx_flow.sdc)

.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/synth.v

# Bench of the copy, as sign-off runs it
.PHONY: eco2-bench
eco2-bench: $(ECO2_DIR)/source.done
	signoff run signoff/laurel_hrx_eco2.toml -j 4 --only design,bench --out $(BUILD_ROOT)/signoff_eco2_bench
