# Gating comparison against the ungated base

COMPARE_DIR ?= build/compare
COMPARE_BASE ?= fe3495f
COMPARE_CASES ?= workload frames replies sets config core_reset both_resets trackers counts absent_users
COMPARE_JOBS ?= 4
COMPARE_PERIOD_NS ?= 8.680
COMPARE_RTL_LISTS := rtl/corr/files.f rtl/top/files.f

# Kit models, read in place
COMPARE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COMPARE_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
COMPARE_KIT_FILES := $(foreach size,512x32 256x32 64x64,$(COMPARE_SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(COMPARE_CELL_MODELS)/sg13g2_stdcell.v $(COMPARE_CELL_MODELS)/sg13g2_udp.v

# Source paths of a list pair, blank lines, # comments and repeats skipped
compare_sources = sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(1) | awk '!seen[$$0]++'

COMPARE_RTL = $(shell $(call compare_sources,$(COMPARE_RTL_LISTS)) 2>/dev/null)

# The fault of the bad twin: the interface gate no longer opens for the
# registered readout request
COMPARE_FAULT_FILE := rtl/corr/laurel_corr.sv
COMPARE_FAULT := s/ || reference_valid || peak_request)/ || reference_valid)/

COMPARE_FLAGS := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Itests/compare \
	--build-jobs $(COMPARE_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

.PHONY: gating-compare gating-compare-bad compare-stimulus

# Functional changes made since the base, brought into the base copy
# Each commit's RTL files replace the copy's, which must equal the files of
# the commit's parent, so that no gating comes in with them.
COMPARE_BASE_PICKS ?= f3be150 9747479

# Copy a base RTL with picked changes and every module and package renamed
# $(1) folder, $(2) commit, $(3) picked commits
define compare_copy_base
	@echo "compare: copying the RTL of $(2) with the prefix base_ into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@set -e; for list in $(COMPARE_RTL_LISTS); do git show $(2):$$list; done > $(1)/lists.f
	@set -e; base=$(1); \
	for path in $$($(call compare_sources,$$base/lists.f)); do \
		git show $(2):$$path > $$base/$$(basename $$path); echo $$base/$$(basename $$path); \
	done > $$base/files.list; \
	for pick in $(3); do \
		paths=$$(git diff --name-only $$pick^ $$pick -- rtl); \
		[ -n "$$paths" ] || { echo "compare: $$pick changes no RTL"; exit 1; }; \
		for path in $$paths; do \
			grep -qx "$$base/$$(basename $$path)" $$base/files.list \
				|| { echo "compare: $$path of $$pick is not in the base's file lists"; exit 1; }; \
			git show $$pick^:$$path | cmp -s - $$base/$$(basename $$path) \
				|| { echo "compare: $$path differs between the copy of $(2) and $$pick^, cannot pick $$pick"; exit 1; }; \
			git show $$pick:$$path > $$base/$$(basename $$path); \
			echo "compare: $$path taken from $$pick, equal in the copy of $(2) and $$pick^"; \
		done; \
	done; \
	names=$$(cat $$(cat $$base/files.list) \
		| sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u | paste -sd'|'); \
	[ -n "$$names" ] || { echo "compare: no module names in the base RTL"; exit 1; }; \
	sed -i -E "s/\b($$names)\b/base_\1/g" $$(cat $$base/files.list); \
	echo "compare: $$(wc -l < $$base/files.list) files, $$(echo $$names | tr '|' '\n' | wc -l) modules and packages renamed"
	@mv $(1)/files.list $(1)/files.f
endef

# Note the commits of a base copy, so that other values rebuild it
# $(1) note, $(2) commits
define compare_note_base
	@mkdir -p $(dir $(1))
	@echo "$(2)" | cmp -s - $(1) || echo "$(2)" > $(1)
endef

$(COMPARE_DIR)/base.commits: FORCE
	$(call compare_note_base,$@,$(COMPARE_BASE) $(COMPARE_BASE_PICKS))

$(COMPARE_DIR)/base/files.f: tests/compare/compare.mk $(COMPARE_DIR)/base.commits
	$(call compare_copy_base,$(COMPARE_DIR)/base,$(COMPARE_BASE),$(COMPARE_BASE_PICKS))

# Copy the current RTL with one gate enable broken
$(COMPARE_DIR)/bad/files.f: tests/compare/compare.mk $(COMPARE_RTL)
	@rm -rf $(COMPARE_DIR)/bad && mkdir -p $(COMPARE_DIR)/bad
	@set -e; for path in $(COMPARE_RTL); do \
		mkdir -p $(COMPARE_DIR)/bad/$$(dirname $$path); cp $$path $(COMPARE_DIR)/bad/$$path; \
		echo $(COMPARE_DIR)/bad/$$path; done > $(COMPARE_DIR)/bad/files.list
	@sed -i -e '$(COMPARE_FAULT)' $(COMPARE_DIR)/bad/$(COMPARE_FAULT_FILE)
	@if cmp -s $(COMPARE_FAULT_FILE) $(COMPARE_DIR)/bad/$(COMPARE_FAULT_FILE); then \
		echo "compare: the fault did not change $(COMPARE_FAULT_FILE)"; exit 1; fi
	@echo "compare: faulty copy, $(COMPARE_FAULT_FILE) changed as follows"
	@diff $(COMPARE_FAULT_FILE) $(COMPARE_DIR)/bad/$(COMPARE_FAULT_FILE) | sed 's/^/  /' || true
	@mv $(COMPARE_DIR)/bad/files.list $@

# Build one comparison binary
# $(1) folder, $(2) list of the current sources
define compare_build
	@echo "compare: building $(1)"
	@mkdir -p $(1)
	@start=$$(date +%s); \
	verilator $(COMPARE_FLAGS) --top-module compare_tb -Mdir $(1) tests/compare/compare_tb.sv $(2) \
		$$(cat $(COMPARE_DIR)/base/files.f) $(COMPARE_KIT_FILES) > $(1)/build.log 2>&1 \
		|| { grep -m 20 -A 3 '%Error' $(1)/build.log; echo "compare: build failed, log in $(1)/build.log"; exit 1; }; \
	echo "compare: built in $$(( $$(date +%s) - start )) s"
endef

$(COMPARE_DIR)/good/Vcompare_tb: tests/compare/compare_tb.sv tests/compare/playback.svh $(COMPARE_DIR)/base/files.f $(COMPARE_RTL)
	$(call compare_build,$(COMPARE_DIR)/good,$(COMPARE_RTL))

$(COMPARE_DIR)/bad/obj/Vcompare_tb: tests/compare/compare_tb.sv tests/compare/playback.svh $(COMPARE_DIR)/base/files.f $(COMPARE_DIR)/bad/files.f
	$(call compare_build,$(COMPARE_DIR)/bad/obj,$$(cat $(COMPARE_DIR)/bad/files.f))

# Derive the further stimuli from the committed cases
compare-stimulus:
	@python3 tests/compare/stimulus.py --cases tests/cases --out $(COMPARE_DIR)/stimulus

COMPARE_RUNS = $(foreach name,$(COMPARE_CASES),$(name)=tests/cases/$(name)/events.hex) \
	--stimulus-list $(COMPARE_DIR)/stimulus/runs.txt

gating-compare: $(COMPARE_DIR)/good/Vcompare_tb compare-stimulus
	@python3 tests/compare/run_compare.py --binary $(COMPARE_DIR)/good/Vcompare_tb \
		--jobs $(COMPARE_JOBS) --period-ns $(COMPARE_PERIOD_NS) --logs $(COMPARE_DIR)/logs \
		$(COMPARE_RUNS)

gating-compare-bad: $(COMPARE_DIR)/bad/obj/Vcompare_tb compare-stimulus
	@python3 tests/compare/run_compare.py --binary $(COMPARE_DIR)/bad/obj/Vcompare_tb \
		--jobs $(COMPARE_JOBS) --period-ns $(COMPARE_PERIOD_NS) --logs $(COMPARE_DIR)/bad/logs \
		--expect-difference $(COMPARE_RUNS)

include tests/compare/respin.mk
