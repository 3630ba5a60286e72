# Proofs on mutant survivors of the top level and the partition, and of the
# status counts

FORMAL_DIR ?= $(BUILD_ROOT)/formal
MUTANT_PROOFS := queue_reset queue_entry_clock divider_zero tracker_update decoder_gate slot_index

# Run one task of each proof, each into its own folder
# $(1) task, $(2) verdict it must give, $(3) proofs if not MUTANT_PROOFS
define run_proofs
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for proof in $(or $(3),$(MUTANT_PROOFS)); do \
		start=$$(date +%s); \
		log=$(FORMAL_DIR)/$${proof}_$(1).log; \
		(cd tests/formal && sby -f -d $(abspath $(FORMAL_DIR))/$${proof}_$(1) $$proof.sby $(1)) > $$log 2>&1; \
		verdict=$$(grep -o 'DONE ([A-Z]*' $$log | cut -c7-); \
		[ "$$verdict" = $(2) ] || failed=$$((failed + 1)); \
		printf '%-18s %-5s %-7s %4d s  %s\n' $$proof $(1) "$${verdict:-ERROR}" $$(( $$(date +%s) - start )) \
			"$$(grep -m 1 -o 'failed assertion .* at [^ ]*' $$log | sed 's/.* at //')"; \
	done; \
	[ $$failed -eq 0 ] || { echo "$(1): $$failed of $(words $(or $(3),$(MUTANT_PROOFS))) proofs did not give $(2), logs in $(FORMAL_DIR)"; exit 1; }
endef

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: gate-enables
	$(call run_proofs,proof,PASS)

# Each proof without its port rule, its read cycles or a gate term must fail
mutant-proofs-bad: gate-enables
	$(call run_proofs,bad,FAIL)

# Show the survivors that a partition output can see
# Each run must fail, because the mutant changes a tracker output. These are
# not proofs. The trackers case shows the same two mutants at the ports.
MUTANT_WEAKNESSES := tracker_limit tracker_previous

.PHONY: mutant-weaknesses
mutant-weaknesses: gate-enables
	$(call run_proofs,bad,FAIL,$(MUTANT_WEAKNESSES))

# Run the weaknesses that have a clean task without their mutant
# Each must pass to the depth of its bad task, so that the failure there
# comes from the mutant and not from the harness.
WEAKNESS_CLEAN_RUNS := tracker_previous

.PHONY: mutant-weaknesses-clean
mutant-weaknesses-clean: gate-enables
	$(call run_proofs,clean,PASS,$(WEAKNESS_CLEAN_RUNS))

mutant-weaknesses: mutant-weaknesses-clean

# Check that the gate enables copied into the harnesses are still the RTL's
DECISION_GATE_RTL ?= rtl/corr/laurel_corr.sv
DECODER_GATE_RTL ?= rtl/top/laurel_hrx.sv

.PHONY: gate-enables
gate-enables:
	@grep -qF ".enable      ((compare != '0) || (update != '0))," $(DECISION_GATE_RTL) \
		|| { echo "gate-enables: u_decision_gate in $(DECISION_GATE_RTL) differs from tracker_harness.sv and limit_harness.sv"; exit 1; }
	@grep -qF ".enable      (config_word || config_recent || stream_closed || status1_cut)," $(DECODER_GATE_RTL) \
		&& grep -qF "assign config_word = take_valid && take_word[31];" $(DECODER_GATE_RTL) \
		|| { echo "gate-enables: u_decoder_gate in $(DECODER_GATE_RTL) differs from decoder_harness.sv"; exit 1; }
	@echo "gate-enables: the harnesses match $(DECISION_GATE_RTL) and $(DECODER_GATE_RTL)"

# Proofs of the status counts' cut and hold, and of the decoder's packet rules
# The bad task reads a faulty copy of each counting block in which a full
# count wraps, so that it must fail on the hold at 65,535. The task reach
# must reach every cover of the packet rules.
COUNT_FAULTY_DIR := $(FORMAL_DIR)/count_faulty
COUNT_RUNS := sample_sets:proof: packets_dropped:proof: packets_dropped:reach:

# Faulty twins of the decoder, each one edit of the RTL
# narrow loads address_absent only at register headers, which the ports do
# not see, because only an open register packet reads it. It can fail only
# the state assertion absent_class. reserved_reference takes a reference
# header for users 12 to 15 as a reserved kind without a count. Its state
# leaves the model's at that header, before any count differs, so the proof
# stops at packet_state, and the decoder bench fails it on the count.
DECODER_TWINS := counted_write counted_reference full_reference masked_header masked_reset narrow reserved_reference
twin_edit_counted_write := s/ || address_user || address_absent)}/ || address_user)}/
twin_edit_counted_reference := s/ + {1'b0, header_reserved};/ + {1'b0, header_reserved || header_absent_reference};/
twin_edit_full_reference := s/ReferencePacket: drops_now = {1'b0, reference_full};/ReferencePacket: drops_now = {1'b0, queue_full};/
twin_edit_masked_header := s/drops_now = {1'b0, packet_open} + /drops_now = {1'b0, packet_open \&\& !address_absent} + /
twin_edit_masked_reset := s/if (stream_closed && packet_open) begin/if (stream_closed \&\& packet_open \&\& !address_absent) begin/
twin_edit_narrow := /address_absent <= 1'b0;/,/address_absent <= header_absent;/s/end else if (header) begin/end else if (header \&\& kind == 2'd0) begin/
twin_edit_reserved_reference := s/end else if (header_reference) begin/end else if (header_reference \&\& !header_absent_reference) begin/

# Runs that must fail, each with the assertions that must be among its failures
COUNT_BAD_RUNS := sample_sets:bad:full_hold packets_dropped:bad:full_hold,drop_counted \
	packets_dropped:counted_write:absent_uncounted packets_dropped:counted_reference:absent_uncounted \
	packets_dropped:full_reference:absent_uncounted \
	packets_dropped:masked_header:drop_counted packets_dropped:masked_reset:drop_counted \
	packets_dropped:narrow:absent_class packets_dropped:reserved_reference:packet_state

# Run count proof tasks, each into its own folder
# $(1) runs as proof:task:assertions, with no assertions for a task that must pass
define run_count_proofs
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for run in $(1); do \
		proof=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; wanted=$${rest#*:}; \
		start=$$(date +%s); \
		log=$(FORMAL_DIR)/$${proof}_$${task}.log; \
		(cd tests/formal && COUNT_FAULTY_DIR=$(abspath $(COUNT_FAULTY_DIR)) \
			sby -f -d $(abspath $(FORMAL_DIR))/$${proof}_$${task} $$proof.sby $$task) > $$log 2>&1; \
		verdict=$$(grep -o 'DONE ([A-Z]*' $$log | cut -c7-); \
		failing=$$(grep -o 'basecase: .*Assert failed in [^ ]* [^ ]*' $$log | sed 's/.* //' | sort -u | paste -sd ' '); \
		good=1; \
		if [ -z "$$wanted" ]; then \
			[ "$$verdict" = PASS ] || good=0; \
		else \
			[ "$$verdict" = FAIL ] || good=0; \
			for assertion in $${wanted//,/ }; do \
				printf '%s\n' $$failing | sed 's/.*\.//' | grep -qx $$assertion || good=0; \
			done; \
		fi; \
		[ $$good -eq 1 ] || failed=$$((failed + 1)); \
		printf '%-16s %-18s %-7s %4d s  %s\n' $$proof $$task "$${verdict:-ERROR}" $$(( $$(date +%s) - start )) "$$failing"; \
	done; \
	[ $$failed -eq 0 ] || { echo "count proofs: $$failed of $(words $(1)) runs did not give the verdict and assertions wanted, logs in $(FORMAL_DIR)"; exit 1; }
endef

.PHONY: count-proofs count-proofs-bad
count-proofs:
	$(call run_count_proofs,$(COUNT_RUNS))

# Make one twin of the decoder, the edit checked to have changed one line
$(COUNT_FAULTY_DIR)/%/laurel_hrx_config_decoder.sv: rtl/top/laurel_hrx_config_decoder.sv tests/formal/formal.mk
	@mkdir -p $(dir $@)
	@sed -e "$(twin_edit_$*)" $< > $@.tmp
	@[ -n "$(twin_edit_$*)" ] && [ $$(diff $< $@.tmp | grep -c '^>') -eq 1 ] \
		|| { echo "count-proofs-bad: the edit of twin $* does not change exactly one line of $<"; exit 1; }
	@mv $@.tmp $@

# Remove the hold of every count, each edit checked to have matched
count-proofs-bad: $(foreach twin,$(DECODER_TWINS),$(COUNT_FAULTY_DIR)/$(twin)/laurel_hrx_config_decoder.sv)
	@mkdir -p $(COUNT_FAULTY_DIR)
	@sed -e "s/ && \(received\|flagged\|dropped\) != 16'hffff//" rtl/top/laurel_hrx_sample_sets.sv \
		> $(COUNT_FAULTY_DIR)/laurel_hrx_sample_sets.sv
	@sed -e "s/packets_dropped <= '1;/packets_dropped <= drops_sum[15:0];/" rtl/top/laurel_hrx_config_decoder.sv \
		> $(COUNT_FAULTY_DIR)/laurel_hrx_config_decoder.sv
	@for file in laurel_hrx_sample_sets.sv laurel_hrx_config_decoder.sv; do \
		! cmp -s rtl/top/$$file $(COUNT_FAULTY_DIR)/$$file || { echo "count-proofs-bad: no hold to remove in $$file"; exit 1; }; \
	done
	@[ $$(diff rtl/top/laurel_hrx_sample_sets.sv $(COUNT_FAULTY_DIR)/laurel_hrx_sample_sets.sv | grep -c '^>') -eq 3 ] \
		|| { echo "count-proofs-bad: not all three set counts lost their hold"; exit 1; }
	$(call run_count_proofs,$(COUNT_BAD_RUNS))

# Proof of the peak memory schedule
# The partition's schedule, peak memory and solver run with every tracker
# action, amplitude read and readout request free. Each faulty schedule
# breaks one rule, and must fail at the harness's assertion of that rule in
# the proof and at the peak memory's own assertion in a bench run. Two more
# twins, of the solver and the rebuild, fail the other two assertions of the
# peak memory in the bench.
PEAK_TWIN_DIR := $(FORMAL_DIR)/peak_twins
SCHEDULE_FAULTS := collision late_bank early_read
PEAK_TWINS := $(SCHEDULE_FAULTS) late_turn start_solve
PEAK_TWIN_CASE := workload

# Amplitude reads from cycle 388, on the writes of the last slots
TWIN_FILE_collision := rtl/corr/laurel_corr_schedule.sv
TWIN_EDIT_collision := -e 's/^\(  localparam int AMPLITUDE_FIRST .*\) + SOLVE_WRITE_LAG + 1;/\1 - 3;/'
TWIN_LINES_collision := 1
TWIN_RULES_collision := port_once one_access

# Slots from element 7 down, so that element 0 is read after cycle 290
TWIN_FILE_late_bank := rtl/corr/laurel_corr_schedule.sv
TWIN_EDIT_late_bank := -e 's/^\(  assign slot_element *= \)slot_step\[4:2\];/\1~slot_step[4:2];/' \
	-e 's/^\(  assign solve_element *= \)solve_step\[4:2\];/\1~solve_step[4:2];/'
TWIN_LINES_late_bank := 2
TWIN_RULES_late_bank := bank_before_pass2 bank_in_time

# Symbol reads eight cycles ahead, so that the next slot's read comes between
TWIN_FILE_early_read := rtl/corr/laurel_corr_schedule.sv
TWIN_EDIT_early_read := -e 's/^\(  localparam int SYMBOL_READ_FIRST *= PASS1_COMPARE\) + 2;/\1 - 2;/' \
	-e 's/^\(  localparam int SYMBOL_READ_LEAD *= \)4;/\18;/'
TWIN_LINES_early_read := 2
TWIN_RULES_early_read := capture_held symbol_held

# A last turn of the operands as the next slot loads
TWIN_FILE_late_turn := rtl/corr/laurel_corr_solver.sv
TWIN_EDIT_late_turn := -e 's/^\(  assign swap_words = stage_valid\[1\]\);/\1 || stage_valid[3];/'
TWIN_LINES_late_turn := 1
TWIN_RULES_late_turn := - slot_held

# A symbol solve at a rebuild start, from the new start and the tap pair
TWIN_FILE_start_solve := rtl/corr/laurel_corr_rebuild.sv
TWIN_EDIT_start_solve := -e 's/<= active\[l\] \&\& \(!solve_offset\[9\] \&\& (solve_offset\[4:0\] == 5.d0)\) \&\& (solve_offset\[8:5\] != 4.d0)/<= (active[l] || rebuild_start[l]) \&\& \1/'
TWIN_LINES_start_solve := 1
TWIN_RULES_start_solve := - lone_solve

# Copy the RTL with one twin's edit, checked to have matched
define peak_twin_rule
$(PEAK_TWIN_DIR)/$(1)/ready: $(wildcard rtl/*/*.sv rtl/*/files.f) tests/formal/formal.mk
	@rm -rf $(PEAK_TWIN_DIR)/$(1)
	@mkdir -p $(PEAK_TWIN_DIR)/$(1)
	@cp -r rtl $(PEAK_TWIN_DIR)/$(1)/rtl
	@sed $(TWIN_EDIT_$(1)) $(TWIN_FILE_$(1)) > $(PEAK_TWIN_DIR)/$(1)/$(TWIN_FILE_$(1))
	@[ $$$$(diff $(TWIN_FILE_$(1)) $(PEAK_TWIN_DIR)/$(1)/$(TWIN_FILE_$(1)) | grep -c '^>') -eq $(TWIN_LINES_$(1)) ] \
		|| { echo "peak twins: the edits of $(1) did not match $(TWIN_FILE_$(1))"; exit 1; }
	@for list in corr top; do \
		sed -e 's#^rtl/#$(PEAK_TWIN_DIR)/$(1)/rtl/#' rtl/$$$$list/files.f > $(PEAK_TWIN_DIR)/$(1)/$$$$list.f; \
	done
	@touch $$@
endef

$(foreach twin,$(PEAK_TWINS),$(eval $(call peak_twin_rule,$(twin))))

# Run one task of the schedule proof
# $(1) task, $(2) verdict it must give, $(3) assertion that must fail, if any
define run_schedule_proof
	@mkdir -p $(FORMAL_DIR)
	@echo "schedule proof: $(1), log in $(FORMAL_DIR)/peak_schedule_$(1).log"
	@start=$$(date +%s); \
	log=$(FORMAL_DIR)/peak_schedule_$(1).log; \
	(cd tests/formal && PEAK_TWIN_DIR=$(abspath $(PEAK_TWIN_DIR)) \
		sby -f -d $(abspath $(FORMAL_DIR))/peak_schedule_$(1) peak_schedule.sby $(1)) > $$log 2>&1; \
	verdict=$$(grep -o 'DONE ([A-Z]*' $$log | cut -c7-); \
	failing=$$(grep -m 1 -o 'failed assertion [^ ]*' $$log | sed 's/.*[.\\]//'); \
	printf '%-12s %-7s %4d s  %s\n' $(1) "$${verdict:-ERROR}" $$(( $$(date +%s) - start )) "$$failing"; \
	[ "$$verdict" = $(2) ] || { echo "schedule proof: $(1) must give $(2)"; exit 1; }; \
	[ -z "$(3)" ] || [ "$$failing" = "$(3)" ] || { echo "schedule proof: $(1) must fail at $(3)"; exit 1; }
endef

.PHONY: schedule-proof schedule-proof-bad peak-assertions-bad
schedule-proof:
	$(call run_schedule_proof,proof,PASS,)

schedule-proof-bad: $(SCHEDULE_FAULTS:%=$(PEAK_TWIN_DIR)/%/ready)
	$(call run_schedule_proof,collision,FAIL,$(word 1,$(TWIN_RULES_collision)))
	$(call run_schedule_proof,late_bank,FAIL,$(word 1,$(TWIN_RULES_late_bank)))
	$(call run_schedule_proof,early_read,FAIL,$(word 1,$(TWIN_RULES_early_read)))

# Run the bench on each twin, which must stop at the named assertion
peak-assertions-bad: $(PEAK_TWINS:%=$(PEAK_TWIN_DIR)/%/ready)
	@failed=0; \
	for entry in $(foreach twin,$(PEAK_TWINS),$(twin):$(word 2,$(TWIN_RULES_$(twin)))); do \
		twin=$${entry%%:*}; rule=$${entry#*:}; folder=$(PEAK_TWIN_DIR)/$$twin; \
		echo "peak assertions: running $(PEAK_TWIN_CASE) on twin $$twin"; \
		$(MAKE) --no-print-directory sim TEST=$(PEAK_TWIN_CASE) SIM_JOBS=4 SIM_DIR=$$folder/sim \
			SIM_RTL_LISTS="$$folder/corr.f $$folder/top.f" > $$folder/run.log 2>&1; \
		first=$$(grep -m 1 -o 'Assertion failed in [^:]*' $$folder/sim/$(PEAK_TWIN_CASE).log 2>/dev/null); \
		echo "peak assertions: $$twin stops with $${first:-no assertion}"; \
		[ "$${first##*.}" = "$$rule" ] || { echo "peak assertions: $$twin must stop at $$rule"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ] || { echo "peak assertions: $$failed of $(words $(PEAK_TWINS)) twins did not stop at their assertion"; exit 1; }

# Value ranges of the narrowed registers
# The script enumerates the ranges and compares them with the widths of the
# RTL. Each bound twin narrows one register by one bit, and the script must
# find that register's range too wide for it.
WIDTH_TWIN_DIR := $(FORMAL_DIR)/width_twins
WIDTH_BOUND_TWINS := kept_i product_q accumulator_q absolute_q product total term_i sums

BOUND_FILE_kept_i := laurel_corr_banks.sv
BOUND_EDIT_kept_i := s/{stored\[l\]\[30:16\], stored\[l\]\[14:0\]}/{stored[l][29:16], stored[l][14:0]}/
BOUND_ROW_kept_i := stored I
BOUND_FILE_product_q := laurel_corr_lane.sv
BOUND_EDIT_product_q := s/^\(  localparam int PRODUCT_Q_BITS *= \)16;/\115;/
BOUND_ROW_product_q := lane product_q
BOUND_FILE_accumulator_q := laurel_corr_lane.sv
BOUND_EDIT_accumulator_q := s/^\(  localparam int ACCUMULATOR_Q_BITS = \)21;/\120;/
BOUND_ROW_accumulator_q := lane accumulator_q
BOUND_FILE_absolute_q := laurel_corr_lane.sv
BOUND_EDIT_absolute_q := s/^\(  localparam int ABSOLUTE_Q_BITS *= \)20;/\119;/
BOUND_ROW_absolute_q := lane absolute_q
BOUND_FILE_product := laurel_corr_despreader.sv
BOUND_EDIT_product := s/^\(  localparam int PRODUCT_BITS = \)30;/\129;/
BOUND_ROW_product := despreader product
BOUND_FILE_total := laurel_corr_despreader.sv
BOUND_EDIT_total := s/^\(  localparam int TOTAL_BITS *= \)33;/\132;/
BOUND_ROW_total := despreader total
BOUND_FILE_term_i := laurel_corr_rebuild.sv
BOUND_EDIT_term_i := s/^\(  localparam int TERM_I_BITS = \)13;/\112;/
BOUND_ROW_term_i := rebuild term_i
BOUND_FILE_sums := laurel_corr_rebuild.sv
BOUND_EDIT_sums := s/^\(  localparam int SUM_BITS *= (LANES <= 3) ? \)15 : 16;/\114 : 16;/
BOUND_ROW_sums := rebuild sums of 3 lanes

# Copy the partition RTL with one bound twin's edit, checked to have matched
define width_bound_rule
$(WIDTH_TWIN_DIR)/bound_$(1)/ready: $(wildcard rtl/corr/*.sv) tests/formal/formal.mk
	@rm -rf $(WIDTH_TWIN_DIR)/bound_$(1)
	@mkdir -p $(WIDTH_TWIN_DIR)/bound_$(1)
	@cp rtl/corr/*.sv $(WIDTH_TWIN_DIR)/bound_$(1)/
	@sed -e '$(BOUND_EDIT_$(1))' rtl/corr/$(BOUND_FILE_$(1)) > $(WIDTH_TWIN_DIR)/bound_$(1)/$(BOUND_FILE_$(1))
	@[ $$$$(diff rtl/corr/$(BOUND_FILE_$(1)) $(WIDTH_TWIN_DIR)/bound_$(1)/$(BOUND_FILE_$(1)) | grep -c '^>') -eq 1 ] \
		|| { echo "width bounds: the edit of $(1) did not match $(BOUND_FILE_$(1))"; exit 1; }
	@touch $$@
endef

$(foreach twin,$(WIDTH_BOUND_TWINS),$(eval $(call width_bound_rule,$(twin))))

.PHONY: width-bounds width-bounds-bad width-assertions-bad
width-bounds:
	@$(CHECK_PYTHON) tests/formal/width_bounds.py rtl/corr

# Run the script on each bound twin, which must fail on the narrowed register
width-bounds-bad: $(WIDTH_BOUND_TWINS:%=$(WIDTH_TWIN_DIR)/bound_%/ready)
	@failed=0; \
	for entry in $(foreach twin,$(WIDTH_BOUND_TWINS),$(twin):$(subst $(space),+,$(BOUND_ROW_$(twin)))); do \
		twin=$${entry%%:*}; row=$$(echo $${entry#*:} | tr + ' '); folder=$(WIDTH_TWIN_DIR)/bound_$$twin; \
		$(CHECK_PYTHON) tests/formal/width_bounds.py $$folder > $$folder/run.log 2>&1; status=$$?; \
		wrong=$$(sed -n 's/^width bounds: \(.*\) does not fit .*/\1/p' $$folder/run.log | paste -sd '|'); \
		echo "width bounds: $$twin exits $$status, too narrow: $${wrong:-none}"; \
		[ $$status -ne 0 ] && [ "$$wrong" = "$$row" ] || { echo "width bounds: $$twin must fail on $$row alone"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ] || { echo "width bounds: $$failed of $(words $(WIDTH_BOUND_TWINS)) twins did not fail on their register"; exit 1; }

# Faulty twins for the width assertions of the bench
# No bench case comes within a bit of a bound, so each twin narrows its
# register until the largest value of one case no longer fits. The kept
# twin instead stores the lane values four times larger.
WIDTH_TWINS := kept product_q absolute_q product total term_i sums

WIDTH_FILE_kept := rtl/corr/laurel_corr_lane.sv
WIDTH_EDIT_kept := -e 's/^  assign stored = {accumulator_i\[21:6\], .*;/  assign stored = {accumulator_i[19:4], accumulator_q[19:4]};/'
WIDTH_LINES_kept := 1
WIDTH_RULE_kept := core_reset stored_kept

WIDTH_FILE_product_q := rtl/corr/laurel_corr_lane.sv
WIDTH_EDIT_product_q := -e 's/^\(  localparam int PRODUCT_Q_BITS *= \)16;/\114;/'
WIDTH_LINES_product_q := 1
WIDTH_RULE_product_q := core_reset product_q_fits

WIDTH_FILE_absolute_q := rtl/corr/laurel_corr_lane.sv
WIDTH_EDIT_absolute_q := -e 's/^\(  localparam int ABSOLUTE_Q_BITS *= \)20;/\117;/'
WIDTH_LINES_absolute_q := 1
WIDTH_RULE_absolute_q := core_reset absolute_q_fits

WIDTH_FILE_product := rtl/corr/laurel_corr_despreader.sv
WIDTH_EDIT_product := -e 's/^\(  localparam int PRODUCT_BITS = \)30;/\121;/'
WIDTH_LINES_product := 1
WIDTH_RULE_product := workload product_fits

WIDTH_FILE_total := rtl/corr/laurel_corr_despreader.sv
WIDTH_EDIT_total := -e 's/^\(  localparam int TOTAL_BITS *= \)33;/\124;/'
WIDTH_LINES_total := 1
WIDTH_RULE_total := core_reset total_fits

WIDTH_FILE_term_i := rtl/corr/laurel_corr_rebuild.sv
WIDTH_EDIT_term_i := -e 's/^\(  localparam int TERM_I_BITS = \)13;/\110;/'
WIDTH_LINES_term_i := 1
WIDTH_RULE_term_i := replies term_i_fits

WIDTH_FILE_sums := rtl/corr/laurel_corr_rebuild.sv
WIDTH_EDIT_sums := -e 's/^\(  localparam int SUM_BITS *= (LANES <= 3) ? \)15 : 16;/\110 : 16;/'
WIDTH_LINES_sums := 1
WIDTH_RULE_sums := both_resets sum_fits

# Copy the RTL with one width twin's edit, checked to have matched
define width_twin_rule
$(WIDTH_TWIN_DIR)/$(1)/ready: $(wildcard rtl/*/*.sv rtl/*/files.f) tests/formal/formal.mk
	@rm -rf $(WIDTH_TWIN_DIR)/$(1)
	@mkdir -p $(WIDTH_TWIN_DIR)/$(1)
	@cp -r rtl $(WIDTH_TWIN_DIR)/$(1)/rtl
	@sed $(WIDTH_EDIT_$(1)) $(WIDTH_FILE_$(1)) > $(WIDTH_TWIN_DIR)/$(1)/$(WIDTH_FILE_$(1))
	@[ $$$$(diff $(WIDTH_FILE_$(1)) $(WIDTH_TWIN_DIR)/$(1)/$(WIDTH_FILE_$(1)) | grep -c '^>') -eq $(WIDTH_LINES_$(1)) ] \
		|| { echo "width twins: the edits of $(1) did not match $(WIDTH_FILE_$(1))"; exit 1; }
	@for list in corr top; do \
		sed -e 's#^rtl/#$(WIDTH_TWIN_DIR)/$(1)/rtl/#' rtl/$$$$list/files.f > $(WIDTH_TWIN_DIR)/$(1)/$$$$list.f; \
	done
	@touch $$@
endef

$(foreach twin,$(WIDTH_TWINS),$(eval $(call width_twin_rule,$(twin))))

# Run one bench case on each twin, which must stop at the named assertion
width-assertions-bad: $(WIDTH_TWINS:%=$(WIDTH_TWIN_DIR)/%/ready)
	@failed=0; \
	for entry in $(foreach twin,$(WIDTH_TWINS),$(twin):$(word 1,$(WIDTH_RULE_$(twin))):$(word 2,$(WIDTH_RULE_$(twin)))); do \
		twin=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; rule=$${rest#*:}; folder=$(WIDTH_TWIN_DIR)/$$twin; \
		echo "width assertions: running $$test on twin $$twin"; \
		$(MAKE) --no-print-directory sim TEST=$$test SIM_JOBS=4 SIM_DIR=$$folder/sim \
			SIM_RTL_LISTS="$$folder/corr.f $$folder/top.f" > $$folder/run.log 2>&1; \
		first=$$(grep -m 1 -o 'Assertion failed in [^:]*' $$folder/sim/$$test.log 2>/dev/null); \
		echo "width assertions: $$twin stops with $${first:-no assertion}"; \
		[ "$${first##*.}" = "$$rule" ] || { echo "width assertions: $$twin must stop at $$rule"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ] || { echo "width assertions: $$failed of $(words $(WIDTH_TWINS)) twins did not stop at their assertion"; exit 1; }
