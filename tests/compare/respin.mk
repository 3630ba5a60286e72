# Respin comparison against the folded RTL

RESPIN_DIR ?= $(COMPARE_DIR)/respin
RESPIN_BASE ?= f3be150
RESPIN_BASE_PICKS ?= 9747479
RESPIN_TABLE := tests/compare/sampled_cycles.tsv
RESPIN_CASES ?= $(patsubst tests/cases/%/events.hex,%,$(wildcard tests/cases/*/events.hex))
RESPIN_SOURCES := tests/compare/respin_tb.sv tests/compare/playback.svh tests/compare/port_checks.py $(RESPIN_TABLE)

# Faulty twins of the current RTL, one sed edit a variable
# The response twin flips bit 0 of every entry word that the partition
# answers, and the report twin raises report_last with the header word. The
# masked twin drives pk_rdata to all ones in every cycle without pk_rvalid
# and inverts bc_sample from bc_cycle 512 to 599, which no receiver samples.
RESPIN_RESPONSE_FILE := rtl/corr/laurel_corr_readout.sv
RESPIN_RESPONSE_EDIT := s/pk_rdata <= second_memory ? memory_data : word;/pk_rdata <= second_memory ? {memory_data[31:1], !memory_data[0]} : word;/
RESPIN_REPORT_FILE := rtl/top/laurel_hrx_report.sv
RESPIN_REPORT_EDIT := s/last_word <= last_now;/last_word <= last_now || header_now;/
RESPIN_MASKED_FILE := rtl/corr/laurel_corr_readout.sv
RESPIN_MASKED_GATE_EDIT := s/\.enable      (second_valid),/.enable      (rst_n),/
RESPIN_MASKED_DATA_EDIT := s/pk_rdata <= second_memory ? memory_data : word;/pk_rdata <= second_valid ? (second_memory ? memory_data : word) : {32{!second_valid}};/
RESPIN_MASKED_SAMPLE_FILE := rtl/top/laurel_hrx_broadcast.sv
RESPIN_MASKED_SAMPLE_EDIT := s/bc_sample\[partition\] <= selected;/bc_sample[partition] <= lead_cycle[9] ? ~selected : selected;/
RESPIN_MASKED_EDITS := RESPIN_MASKED_FILE:RESPIN_MASKED_GATE_EDIT RESPIN_MASKED_FILE:RESPIN_MASKED_DATA_EDIT \
	RESPIN_MASKED_SAMPLE_FILE:RESPIN_MASKED_SAMPLE_EDIT

.PHONY: respin-compare respin-compare-bad respin-compare-masked respin-table-bad

# The base takes the decoder's packet count for users 12 to 15 from its pick,
# because absent_packets counts differently on f3be150's decoder.
$(RESPIN_DIR)/base.commits: FORCE
	$(call compare_note_base,$@,$(RESPIN_BASE) $(RESPIN_BASE_PICKS))

$(RESPIN_DIR)/base/files.f: tests/compare/compare.mk $(RESPIN_DIR)/base.commits
	$(call compare_copy_base,$(RESPIN_DIR)/base,$(RESPIN_BASE),$(RESPIN_BASE_PICKS))

# Copy the current RTL and apply a twin's edits, each of which must change its file
# $(1) twin, $(2) names of the file and edit variables
define respin_twin
	@rm -rf $(RESPIN_DIR)/$(1) && mkdir -p $(RESPIN_DIR)/$(1)
	@set -e; for path in $(COMPARE_RTL); do \
		mkdir -p $(RESPIN_DIR)/$(1)/$$(dirname $$path); cp $$path $(RESPIN_DIR)/$(1)/$$path; \
		echo $(RESPIN_DIR)/$(1)/$$path; done > $(RESPIN_DIR)/$(1)/files.list
	@set -e; $(foreach pair,$(2),$(call respin_edit,$(1),$($(word 1,$(subst :, ,$(pair)))),$(word 2,$(subst :, ,$(pair))));) true
	@mv $(RESPIN_DIR)/$(1)/files.list $(RESPIN_DIR)/$(1)/files.f
endef

# $(1) twin, $(2) file, $(3) name of the edit variable
respin_edit = file=$(RESPIN_DIR)/$(1)/$(2); cp $$file $$file.before; \
	sed -i -e '$($(3))' $$file; \
	if cmp -s $$file $$file.before; then echo "respin: $(3) did not match in $(2)"; exit 1; fi; \
	echo "respin: twin $(1), $(2) changed by $(3):"; diff $$file.before $$file | sed 's/^/  /' || true; \
	rm $$file.before

$(RESPIN_DIR)/response/files.f: tests/compare/respin.mk $(COMPARE_RTL)
	$(call respin_twin,response,RESPIN_RESPONSE_FILE:RESPIN_RESPONSE_EDIT)

$(RESPIN_DIR)/report/files.f: tests/compare/respin.mk $(COMPARE_RTL)
	$(call respin_twin,report,RESPIN_REPORT_FILE:RESPIN_REPORT_EDIT)

$(RESPIN_DIR)/masked/files.f: tests/compare/respin.mk $(COMPARE_RTL)
	$(call respin_twin,masked,$(RESPIN_MASKED_EDITS))

# Write the port checks from the table and build one comparison binary
# $(1) folder, $(2) list of the current sources
define respin_build
	@mkdir -p $(1)
	@python3 tests/compare/port_checks.py --table $(RESPIN_TABLE) --current $(2) \
		--base $$(cat $(RESPIN_DIR)/base/files.f) --out $(1)/include/port_checks.svh
	@echo "respin: building $(1)"
	@start=$$(date +%s); \
	verilator $(COMPARE_FLAGS) --top-module respin_tb -I$(1)/include -Mdir $(1) tests/compare/respin_tb.sv $(2) \
		$$(cat $(RESPIN_DIR)/base/files.f) $(COMPARE_KIT_FILES) > $(1)/build.log 2>&1 \
		|| { grep -m 20 -A 3 '%Error' $(1)/build.log; echo "respin: build failed, log in $(1)/build.log"; exit 1; }; \
	echo "respin: built in $$(( $$(date +%s) - start )) s"
endef

$(RESPIN_DIR)/good/Vrespin_tb: $(RESPIN_SOURCES) $(RESPIN_DIR)/base/files.f $(COMPARE_RTL)
	$(call respin_build,$(RESPIN_DIR)/good,$(COMPARE_RTL))

$(RESPIN_DIR)/%/obj/Vrespin_tb: $(RESPIN_SOURCES) $(RESPIN_DIR)/base/files.f $(RESPIN_DIR)/%/files.f
	$(call respin_build,$(RESPIN_DIR)/$*/obj,$$(cat $(RESPIN_DIR)/$*/files.f))

RESPIN_RUNS = $(foreach name,$(RESPIN_CASES),$(name)=tests/cases/$(name)/events.hex)
RESPIN_RUN = python3 tests/compare/run_compare.py --label respin-compare --jobs $(COMPARE_JOBS) \
	--period-ns $(COMPARE_PERIOD_NS)

respin-compare: $(RESPIN_DIR)/good/Vrespin_tb
	@$(RESPIN_RUN) --binary $< --logs $(RESPIN_DIR)/logs $(RESPIN_RUNS)

# Both faulty twins must differ, each first in its own group
respin-compare-bad: $(RESPIN_DIR)/response/obj/Vrespin_tb $(RESPIN_DIR)/report/obj/Vrespin_tb
	@status=0; \
	$(RESPIN_RUN) --binary $(RESPIN_DIR)/response/obj/Vrespin_tb --logs $(RESPIN_DIR)/response/logs \
		--expect-difference --first-group pk_response $(RESPIN_RUNS) || status=1; \
	$(RESPIN_RUN) --binary $(RESPIN_DIR)/report/obj/Vrespin_tb --logs $(RESPIN_DIR)/report/logs \
		--expect-difference --first-group report $(RESPIN_RUNS) || status=1; \
	if [ $$status = 0 ]; then echo "respin-compare-bad: PASS, both faulty twins fail"; \
	else echo "respin-compare-bad: FAIL"; exit 1; fi

respin-compare-masked: $(RESPIN_DIR)/masked/obj/Vrespin_tb
	@$(RESPIN_RUN) --binary $< --logs $(RESPIN_DIR)/masked/logs --expect-masked pk_response --expect-masked bc_sample \
		$(RESPIN_RUNS)

# Faulty tables, made by sed, each of which the port checks must refuse
RESPIN_TABLE_UNGROUPED := /^rb\t/d
RESPIN_TABLE_QUALIFIER := s/when pk_rvalid/when pk_valid/
RESPIN_TABLE_RANGE := s/bc_cycle 0-511/bc_cycle 0-600/
RESPIN_TABLE_UNREAD := s/every cycle/each cycle/
RESPIN_TABLE_FAULTS := RESPIN_TABLE_UNGROUPED RESPIN_TABLE_QUALIFIER RESPIN_TABLE_RANGE RESPIN_TABLE_UNREAD

# $(1) name of the fault variable
respin_table_fault = table=$(RESPIN_DIR)/tables/$(1).tsv; \
	sed -e '$($(1))' $(RESPIN_TABLE) > $$table; \
	if cmp -s $$table $(RESPIN_TABLE); then echo "respin: $(1) did not match"; exit 1; fi; \
	if python3 tests/compare/port_checks.py --table $$table --current $(COMPARE_RTL) \
		--base $$(cat $(RESPIN_DIR)/base/files.f) --out $(RESPIN_DIR)/tables/$(1).svh > $$table.log 2>&1; then \
		echo "respin-table-bad: FAIL, the port checks took the table with $(1)"; exit 1; fi; \
	if ! head -1 $$table.log | grep -q '^port checks: '; then \
		echo "respin-table-bad: FAIL, the port checks ended without a reason on $(1), log $$table.log"; exit 1; fi; \
	echo "respin: $(1) refused, $$(head -1 $$table.log)"

respin-table-bad: $(RESPIN_DIR)/base/files.f
	@set -e; mkdir -p $(RESPIN_DIR)/tables; \
	$(foreach fault,$(RESPIN_TABLE_FAULTS),$(call respin_table_fault,$(fault));) \
	echo "respin-table-bad: PASS, the port checks refuse all $(words $(RESPIN_TABLE_FAULTS)) faulty tables"
