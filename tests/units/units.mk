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
# The twin narrow is left out, because the ports do not see it.
DECODER_BENCH_TWINS := counted_write counted_reference full_reference masked_header masked_reset reserved_reference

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
		first=$$(grep -m 1 '^CHECK .*packets dropped' $$log); \
		[ "$$verdict" = FAIL ] && [ -n "$$first" ] || failed=$$((failed + 1)); \
		printf '%-18s %-5s %s\n' $$twin "$$verdict" "$${first:-no check of the count failed}"; \
	done; \
	[ $$failed -eq 0 ] || { echo "decoder-bench-bad: $$failed of $(words $(DECODER_BENCH_TWINS)) twins did not fail on the count, logs in $(UNITS_DIR)"; exit 1; }
