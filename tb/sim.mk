# Top-level simulation

SIM_DIR ?= build/sim
SIM_TOP := laurel_hrx_tb
SIM_BENCH := tb/laurel_hrx_tb.sv
SIM_RTL_LISTS ?= rtl/corr/files.f rtl/top/files.f
SIM_TESTS ?= workload frames replies sets config core_reset both_resets
SIM_PERIOD_NS ?= 8.680
SIM_JOBS ?= 8
SIM_PLUSARGS ?=
TEST ?= workload

# Kit models, read in place
SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_KIT_FILES := $(foreach size,512x32 256x32 64x64,$(SIM_SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(SIM_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_CELL_MODELS)/sg13g2_stdcell.v $(SIM_CELL_MODELS)/sg13g2_udp.v

# RTL sources, one path a line, blank lines, # comments and repeats skipped
# The top list leaves out the partition, which synthesis takes as a macro.
SIM_RTL = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(SIM_RTL_LISTS) 2>/dev/null | awk '!seen[$$0]++')
SIM_INCLUDES = $(addprefix -I,$(sort $(dir $(SIM_RTL))))

SIM_BINARY := $(SIM_DIR)/obj/V$(SIM_TOP)
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --top-module $(SIM_TOP) \
	--build-jobs $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# Elapsed seconds since a date +%s%N stamp
sim_seconds = awk -v start=$(1) -v stop=$$(date +%s%N) 'BEGIN { printf "%.1f", (stop - start) / 1e9 }'

# Verdict of a run log: the last line before the simulator's own trailer
sim_verdict = if grep -q 'BENCH FAIL' $(1); then echo FAIL; \
	elif [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]; then echo PASS; \
	else echo FAIL; fi

$(SIM_BINARY): $(SIM_BENCH) tb/sim.mk $(wildcard $(SIM_RTL_LISTS)) $(SIM_RTL)
	@for list in $(SIM_RTL_LISTS); do test -f $$list || { echo "sim: $$list does not exist"; exit 1; }; done
	@mkdir -p $(SIM_DIR)
	@echo "sim: building $(SIM_TOP)"
	@start=$$(date +%s%N); \
	verilator $(SIM_FLAGS) $(SIM_INCLUDES) -Mdir $(SIM_DIR)/obj $(SIM_BENCH) $(SIM_RTL) $(SIM_KIT_FILES) \
		> $(SIM_DIR)/build.log 2>&1 || { grep -m 20 -A 3 '%Error' $(SIM_DIR)/build.log; exit 1; }; \
	echo "sim: built in $$($(call sim_seconds,$$start)) s, log in $(SIM_DIR)/build.log"

.PHONY: sim sims
sim: $(SIM_BINARY)
	@start=$$(date +%s%N); \
	$(SIM_BINARY) +test=$(TEST) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(TEST).log; \
	echo "sim: $(TEST) $$($(call sim_verdict,$(SIM_DIR)/$(TEST).log)) in $$($(call sim_seconds,$$start)) s"; \
	[ "$$($(call sim_verdict,$(SIM_DIR)/$(TEST).log))" = PASS ]

sims: $(SIM_BINARY)
	@total=$$(date +%s%N); failed=0; \
	for name in $(SIM_TESTS); do \
		start=$$(date +%s%N); \
		$(SIM_BINARY) +test=$$name $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
		seconds=$$($(call sim_seconds,$$start)); \
		verdict=$$($(call sim_verdict,$(SIM_DIR)/$$name.log)); \
		[ $$verdict = PASS ] || failed=$$((failed + 1)); \
		printf '%-14s %s %6s s  %s\n' $$name $$verdict $$seconds \
			"$$(grep -m 1 -E '^(MISMATCH|CHECK|VECTORS|missing|watchdog)' $(SIM_DIR)/$$name.log)"; \
	done; \
	echo "sims: $$failed of $(words $(SIM_TESTS)) runs failed, $$($(call sim_seconds,$$total)) s in all, logs in $(SIM_DIR)"; \
	[ $$failed -eq 0 ]
