# Unit benches

# This file uses the verdict and timing macros of tb/sim.mk and the decoder
# twins of tests/formal/formal.mk, so it must be included after both.
UNITS_DIR ?= $(BUILD_ROOT)/units
UNITS_JOBS ?= 4
UNITS_FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs $(UNITS_JOBS) -Wno-fatal -Wno-lint -Wno-style
DECODER_BENCH := tests/units/decoder_bench.sv
DECODER_RTL := rtl/top/laurel_hrx_config_decoder.sv
DECODER_BENCH_SEED ?= 1

# Twins of the packet count proof that change the count at the ports
# The twin narrow is left out, because the ports do not see it. The two
# sixteen twins apply the rule for users 12 to 15 in a 16-user build too, one
# to writes and one to the queue, so the second fails on the pushes.
DECODER_BENCH_TWINS := counted_write counted_reference full_reference masked_header masked_reset reserved_reference \
	sixteen_write sixteen_reference
twin_edit_sixteen_write := s/assign header_absent = UpperUsersAbsent && /assign header_absent = /
twin_edit_sixteen_reference := s/assign reference_absent = UpperUsersAbsent && /assign reference_absent = /

# Build the decoder bench on one decoder source
# $(1) folder, $(2) decoder source
define decoder_bench_build
	@mkdir -p $(1)
	@echo "decoder-bench: building on $(2)"
	@start=$$(date +%s%N); \
	verilator $(UNITS_FLAGS) --top-module decoder_bench -Mdir $(1)/obj $(DECODER_BENCH) $(2) > $(1)/build.log 2>&1 \
		|| { grep -m 20 -A 3 '%Error' $(1)/build.log; echo "decoder-bench: build failed, log in $(1)/build.log"; exit 1; }; \
	echo "decoder-bench: built in $$($(call sim_seconds,$$start)) s"
endef

$(UNITS_DIR)/decoder/obj/Vdecoder_bench: $(DECODER_BENCH) $(DECODER_RTL) tests/units/units.mk
	$(call decoder_bench_build,$(UNITS_DIR)/decoder,$(DECODER_RTL))

$(UNITS_DIR)/decoder_%/obj/Vdecoder_bench: $(DECODER_BENCH) $(COUNT_FAULTY_DIR)/%/laurel_hrx_config_decoder.sv tests/units/units.mk
	$(call decoder_bench_build,$(UNITS_DIR)/decoder_$*,$(COUNT_FAULTY_DIR)/$*/laurel_hrx_config_decoder.sv)

.PHONY: decoder-bench decoder-bench-bad
decoder-bench: $(UNITS_DIR)/decoder/obj/Vdecoder_bench
	@start=$$(date +%s%N); \
	$< +seed=$(DECODER_BENCH_SEED) > $(UNITS_DIR)/decoder/run.log 2>&1; \
	grep -v '^- ' $(UNITS_DIR)/decoder/run.log; \
	verdict=$$($(call sim_verdict,$(UNITS_DIR)/decoder/run.log)); \
	echo "decoder-bench: $$verdict in $$($(call sim_seconds,$$start)) s, log in $(UNITS_DIR)/decoder/run.log"; \
	[ "$$verdict" = PASS ]

# Run the bench on each twin, which must fail it on the count
decoder-bench-bad: $(foreach twin,$(DECODER_BENCH_TWINS),$(COUNT_FAULTY_DIR)/$(twin)/laurel_hrx_config_decoder.sv \
		$(UNITS_DIR)/decoder_$(twin)/obj/Vdecoder_bench)
	@failed=0; \
	for twin in $(DECODER_BENCH_TWINS); do \
		log=$(UNITS_DIR)/decoder_$$twin/run.log; \
		$(UNITS_DIR)/decoder_$$twin/obj/Vdecoder_bench +seed=$(DECODER_BENCH_SEED) > $$log 2>&1; \
		verdict=$$($(call sim_verdict,$$log)); \
		case $$twin in sixteen_reference) miss='queue pushes';; *) miss='packets dropped';; esac; \
		first=$$(grep -m 1 "^CHECK .*$$miss" $$log); \
		[ "$$verdict" = FAIL ] && [ -n "$$first" ] || failed=$$((failed + 1)); \
		printf '%-18s %-5s %s\n' $$twin "$$verdict" "$${first:-no check of $$miss failed}"; \
	done; \
	[ $$failed -eq 0 ] || { echo "decoder-bench-bad: $$failed of $(words $(DECODER_BENCH_TWINS)) twins did not fail on their check, logs in $(UNITS_DIR)"; exit 1; }

# Stream input and word take under stream resets
# The faulty copies are the modules of release 1.5, which a stream reset just
# before a core edge can make take a word twice.
STREAM_BENCH := tests/units/stream_bench.sv
STREAM_COMMON := rtl/common/laurel_reset_sync.sv rtl/common/laurel_clock_gate.sv
STREAM_RTL := rtl/top/laurel_hrx_stream_input.sv rtl/top/laurel_hrx_word_take.sv
STREAM_FAULTY := tests/units/faulty/laurel_hrx_stream_input.sv tests/units/faulty/laurel_hrx_word_take.sv
UNITS_CELLS := $(SIM_CELL_MODELS)/sg13g2_stdcell.v $(SIM_CELL_MODELS)/sg13g2_udp.v

# Build one unit bench with the kit's clock gate model
# $(1) label, $(2) folder, $(3) bench top, $(4) sources
define unit_build
	@mkdir -p $(2)
	@echo "$(1): building on $(filter-out $(UNITS_CELLS),$(4))"
	@start=$$(date +%s%N); \
	verilator $(UNITS_FLAGS) -Wno-SPECIFYIGN --top-module $(3) -Mdir $(2)/obj $(4) > $(2)/build.log 2>&1 \
		|| { grep -m 20 -A 3 '%Error' $(2)/build.log; echo "$(1): build failed, log in $(2)/build.log"; exit 1; }; \
	echo "$(1): built in $$($(call sim_seconds,$$start)) s"
endef

# Run one unit bench and compare its verdict with the expected one
# $(1) label, $(2) binary, $(3) log, $(4) expected verdict, $(5) pattern that a
# failing run must print
define unit_run
	@start=$$(date +%s%N); \
	$(2) > $(3) 2>&1; \
	grep -v '^- ' $(3); \
	verdict=$$($(call sim_verdict,$(3))); \
	echo "$(1): $$verdict in $$($(call sim_seconds,$$start)) s, log in $(3)"; \
	if [ "$$verdict" != $(4) ]; then \
		[ $(4) = FAIL ] && echo "$(1): the bench passed the faulty copy"; exit 1; \
	fi; \
	if [ $(4) = FAIL ]; then \
		grep -q -- '$(5)' $(3) || { echo "$(1): the bench failed without the expected fault"; exit 1; }; \
		echo "$(1): the bench failed the faulty copy, as it must"; \
	fi
endef

$(UNITS_DIR)/stream/obj/Vstream_bench: $(STREAM_BENCH) $(STREAM_COMMON) $(STREAM_RTL) tests/units/units.mk
	$(call unit_build,stream-bench,$(UNITS_DIR)/stream,stream_bench,$(STREAM_BENCH) $(STREAM_COMMON) $(STREAM_RTL) $(UNITS_CELLS))

$(UNITS_DIR)/stream_bad/obj/Vstream_bench: $(STREAM_BENCH) $(STREAM_COMMON) $(STREAM_FAULTY) tests/units/units.mk
	$(call unit_build,stream-bench-bad,$(UNITS_DIR)/stream_bad,stream_bench,$(STREAM_BENCH) $(STREAM_COMMON) $(STREAM_FAULTY) $(UNITS_CELLS))

.PHONY: stream-bench stream-bench-bad
stream-bench: $(UNITS_DIR)/stream/obj/Vstream_bench
	$(call unit_run,stream-bench,$<,$(UNITS_DIR)/stream/run.log,PASS)

stream-bench-bad: $(UNITS_DIR)/stream_bad/obj/Vstream_bench
	$(call unit_run,stream-bench-bad,$<,$(UNITS_DIR)/stream_bad/run.log,FAIL,taken twice)

# Report outputs under core resets
# The faulty copy is the formatter of release 1.5, whose core reset clears
# report_last and report_data between clock edges.
REPORT_BENCH := tests/units/report_bench.sv
REPORT_RTL := rtl/top/laurel_hrx_report.sv
REPORT_FAULTY := tests/units/faulty/laurel_hrx_report.sv

$(UNITS_DIR)/report/obj/Vreport_bench: $(REPORT_BENCH) $(STREAM_COMMON) $(REPORT_RTL) tests/units/units.mk
	$(call unit_build,report-bench,$(UNITS_DIR)/report,report_bench,$(REPORT_BENCH) $(STREAM_COMMON) $(REPORT_RTL) $(UNITS_CELLS))

$(UNITS_DIR)/report_bad/obj/Vreport_bench: $(REPORT_BENCH) $(STREAM_COMMON) $(REPORT_FAULTY) tests/units/units.mk
	$(call unit_build,report-bench-bad,$(UNITS_DIR)/report_bad,report_bench,$(REPORT_BENCH) $(STREAM_COMMON) $(REPORT_FAULTY) $(UNITS_CELLS))

.PHONY: report-bench report-bench-bad
report-bench: $(UNITS_DIR)/report/obj/Vreport_bench
	$(call unit_run,report-bench,$<,$(UNITS_DIR)/report/run.log,PASS)

report-bench-bad: $(UNITS_DIR)/report_bad/obj/Vreport_bench
	$(call unit_run,report-bench-bad,$<,$(UNITS_DIR)/report_bad/run.log,FAIL,report_data changed)
