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

# Proof of the drop count on the patched decoder
# The proof sets the patched decoder beside the base decoder, renamed. Each
# faulty twin is a copy of the patched decoder that masks every drop, the
# second one with the register loaded only at register headers.
ECO2_FORMAL_DIR := $(ECO2_DIR)/formal
ECO2_PROOF_INPUTS := $(ECO2_FORMAL_DIR)/inputs
ECO2_DECODER := $(ECO2_DIR)/rtl/top/laurel_hrx_config_decoder.sv
ECO2_TWINS := every register

$(ECO2_PROOF_INPUTS)/base_config_decoder.sv: rtl/top/laurel_hrx_config_decoder.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^module laurel_hrx_config_decoder /module base_config_decoder /' $< > $@
	@grep -q '^module base_config_decoder ' $@ || { echo "eco2: no module line to rename in $<"; exit 1; }

# Make the twins, each edit checked to have matched
$(ECO2_PROOF_INPUTS)/twins.done: $(ECO2_DIR)/source.done
	@mkdir -p $(addprefix $(ECO2_PROOF_INPUTS)/,$(ECO2_TWINS))
	@sed -e 's/, drops_now}/, drops_now \& {2{!address_absent}}}/' $(ECO2_DECODER) \
		> $(ECO2_PROOF_INPUTS)/every/laurel_hrx_config_decoder.sv
	@sed -e 's/, drops_now}/, drops_now \& {2{!address_absent}}}/' \
		-e "/address_absent <= 1'b0;/,/address_absent <= header_absent;/s/end else if (header) begin/end else if (header \&\& kind == 2'd0) begin/" \
		$(ECO2_DECODER) > $(ECO2_PROOF_INPUTS)/register/laurel_hrx_config_decoder.sv
	@[ $$(diff $(ECO2_DECODER) $(ECO2_PROOF_INPUTS)/every/laurel_hrx_config_decoder.sv | grep -c '^>') -eq 2 ] \
		|| { echo "eco2: the twin every does not mask both count updates"; exit 1; }
	@[ $$(diff $(ECO2_DECODER) $(ECO2_PROOF_INPUTS)/register/laurel_hrx_config_decoder.sv | grep -c '^>') -eq 3 ] \
		|| { echo "eco2: the twin register does not mask both count updates and narrow the load"; exit 1; }
	@touch $@

# Run one task of the proof into its own folder
# $(1) task, $(2) verdict it must give, $(3) instance whose assertion must fail, if any
define run_eco2_proof
	@mkdir -p $(ECO2_FORMAL_DIR)
	@start=$$(date +%s); \
	log=$(ECO2_FORMAL_DIR)/absent_drops_$(1).log; \
	(cd eco/eco2/formal && ECO2_RTL_DIR=$(abspath $(ECO2_DIR)/rtl) ECO2_PROOF_INPUTS=$(abspath $(ECO2_PROOF_INPUTS)) \
		sby -f -d $(abspath $(ECO2_FORMAL_DIR))/absent_drops_$(1) absent_drops.sby $(1)) > $$log 2>&1; \
	verdict=$$(grep -o 'DONE ([A-Z]*' $$log | cut -c7-); \
	failing=$$(grep -m 1 -o 'basecase: .*Assert failed in [^ ]* [^ ]*' $$log | sed 's/.* //'); \
	printf '%-14s %-9s %-7s %4d s  %s\n' absent_drops $(1) "$${verdict:-ERROR}" $$(( $$(date +%s) - start )) "$$failing"; \
	[ "$$verdict" = $(2) ] || { echo "eco2 $(1): the proof gave $${verdict:-no verdict}, not $(2), log in $$log"; exit 1; }; \
	[ -z "$(3)" ] || [ "$${failing%%.*}" = "$(3)" ] \
		|| { echo "eco2 $(1): failed at $${failing:-no assertion}, not in $(3), log in $$log"; exit 1; }
endef

.PHONY: eco2-proof eco2-proof-bad
eco2-proof: $(ECO2_DIR)/source.done $(ECO2_PROOF_INPUTS)/base_config_decoder.sv
	$(call run_eco2_proof,proof,PASS,)

# Each twin must fail a rule of the count
eco2-proof-bad: $(ECO2_PROOF_INPUTS)/twins.done $(ECO2_PROOF_INPUTS)/base_config_decoder.sv
	$(call run_eco2_proof,every,FAIL,u_dropped)
	$(call run_eco2_proof,register,FAIL,u_dropped)

# The ECO's cases on faulty RTL
# The unpatched RTL must fail config and absent_users, and each twin of the
# proof absent_users, every run on the packet count.
ECO2_SIM_DIR := $(ECO2_DIR)/sim

$(ECO2_SIM_DIR)/corr.f: $(ECO2_DIR)/source.done
	@mkdir -p $(dir $@)
	@sed -e 's#^rtl/#$(ECO2_DIR)/rtl/#' $(ECO2_DIR)/rtl/corr/files.f > $@

# Swap the twin's decoder into the copy's top list
$(ECO2_SIM_DIR)/%/top.f: $(ECO2_PROOF_INPUTS)/twins.done
	@mkdir -p $(dir $@)
	@sed -e 's#^rtl/top/laurel_hrx_config_decoder.sv$$#$(ECO2_PROOF_INPUTS)/$*/laurel_hrx_config_decoder.sv#' \
		-e 's#^rtl/#$(ECO2_DIR)/rtl/#' $(ECO2_DIR)/rtl/top/files.f > $@
	@grep -q '^$(ECO2_PROOF_INPUTS)/$*/laurel_hrx_config_decoder.sv$$' $@ \
		|| { echo "eco2: no decoder to swap in $(ECO2_DIR)/rtl/top/files.f"; exit 1; }

# Run cases of the copy on one set of sources, which must fail each of them
# $(1) name, $(2) source lists, $(3) cases
define expect_eco2_bench_failure
	@echo "eco2-bench-bad: $(3) on $(1)"
	@if $(MAKE) --no-print-directory sims SIM_DIR=$(ECO2_SIM_DIR)/$(1) SIM_JOBS=4 SIM_RTL_LISTS="$(2)" \
		SIM_TESTS="$(3)" SIM_PLUSARGS=+cases=$(ECO2_DIR)/tests/cases/; then \
		echo "eco2-bench-bad: $(1) passed $(3)"; exit 1; \
	fi
	@for test in $(3); do \
		grep -q '^CHECK .*packets dropped' $(ECO2_SIM_DIR)/$(1)/$$test.log \
			|| { echo "eco2-bench-bad: $(1) did not fail $$test on the packet count"; exit 1; }; \
		echo "eco2-bench-bad: $(1) fails $$test: $$(grep -m 1 -o 'packets dropped .*' $(ECO2_SIM_DIR)/$(1)/$$test.log)"; \
	done
endef

.PHONY: eco2-bench-bad
eco2-bench-bad: $(ECO2_SIM_DIR)/corr.f $(ECO2_TWINS:%=$(ECO2_SIM_DIR)/%/top.f)
	$(call expect_eco2_bench_failure,base,rtl/corr/files.f rtl/top/files.f,config absent_users)
	$(call expect_eco2_bench_failure,every,$(ECO2_SIM_DIR)/corr.f $(ECO2_SIM_DIR)/every/top.f,absent_users)
	$(call expect_eco2_bench_failure,register,$(ECO2_SIM_DIR)/corr.f $(ECO2_SIM_DIR)/register/top.f,absent_users)
