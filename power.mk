# Power breakdown and summed power of the hierarchy

POWER_DIR := $(BUILD_ROOT)/power
POWER_RUNS ?= $(SIGNOFF_RUNS)
POWER_BASE_DIR ?= $(POWER_DIR)/base
POWER_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# Break each level's sign-off power into clock, register, logic, SRAM and leakage groups
power_breakdown = $(CHECK_PYTHON) flow/power_breakdown.py level --openroad "$(POWER_OPENROAD)"
POWER_CORR_BREAKDOWN = --level laurel_corr --run $(POWER_RUNS)/laurel_corr --netlist $(CHECK_CORR_DIR)/final.v
POWER_HRX_BREAKDOWN = --level laurel_hrx --run $(POWER_RUNS)/$(CHECK_HRX_RUN) --netlist $(CHECK_HRX_DIR)/final.v \
	--partition-run $(POWER_RUNS)/laurel_corr

.PHONY: power-breakdown power-breakdown-bad power-breakdown-compare
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@$(power_breakdown) $(POWER_CORR_BREAKDOWN) --out-dir $(POWER_DIR)
	@$(power_breakdown) $(POWER_HRX_BREAKDOWN) --out-dir $(POWER_DIR)

POWER_BAD_BREAKDOWN = --level laurel_corr --run $(POWER_DIR)/bad/laurel_corr --netlist $(CHECK_CORR_DIR)/final.v \
	--out-dir $(POWER_DIR)/bad

# Raise the partition's power_mw by 5% over what its instances add up to
power-breakdown-bad:
	@$(CHECK_PYTHON) flow/power_fault.py report $(POWER_RUNS)/laurel_corr $(POWER_DIR)/bad/laurel_corr --scale 1.05
	$(call expect_failure,power-breakdown-bad,$(power_breakdown) $(POWER_BAD_BREAKDOWN),$(POWER_DIR)/bad/breakdown.log,FAIL: the groups differ)

# Compare the breakdowns with those kept in POWER_BASE_DIR, group by group
power-breakdown-compare:
	@for level in laurel_corr laurel_hrx; do \
		$(CHECK_PYTHON) flow/power_breakdown.py compare --base $(POWER_BASE_DIR)/breakdown_$$level.json \
			--new $(POWER_DIR)/breakdown_$$level.json --out $(POWER_DIR)/compare_$$level.rst || exit 1; \
	done

# Workload power of the four partition copies and the top's own cells, summed
# The specification's limit on the workload power of the whole receiver
POWER_LIMIT_MW := 48.0
POWER_SUM_DIR := $(POWER_DIR)/sum
POWER_BENCH ?= $(SIM_BENCH)
POWER_CASES_ROOT ?= .
power_sum = $(CHECK_PYTHON) flow/power_sum.py

# Two-state build of the gate-level workload with SAIF of the netlists' nets
# The trace declarations compile in seconds at -O0 and take minutes a file
# at -O1, so the slow files are built without optimisation.
POWER_SIM_BUILD := verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --trace-saif --trace-underscore \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	--output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS 'OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O1'

.PHONY: power-sum power-sum-bad
power-sum:
	@$(power_sum) measure --top-dir $(CHECK_HRX_DIR) --partition-dir $(CHECK_CORR_DIR) --signoff-dir $(POWER_RUNS) \
		--top-run $(CHECK_HRX_RUN) --partitions $(PARTITION_COPIES) --bench $(POWER_BENCH) \
		--cases-root $(POWER_CASES_ROOT) --period-ns $(SIM_PERIOD_NS) \
		--corr-srams $(CORR_SRAMS) --top-srams $(HRX_SRAMS) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
		--sim-build "$(POWER_SIM_BUILD)" --openroad "$(POWER_OPENROAD)" --limit-mw $(POWER_LIMIT_MW) --out $(POWER_SUM_DIR)

# Treble u_corr2 in the measured table, then sum and judge only
power-sum-bad:
	@$(CHECK_PYTHON) flow/power_fault.py instance $(POWER_SUM_DIR)/instances.tsv $(POWER_SUM_DIR)/bad/instances.tsv \
		--instance u_corr2 --scale 3
	$(call expect_failure,power-sum-bad,$(power_sum) sum --table $(POWER_SUM_DIR)/bad/instances.tsv \
		--limit-mw $(POWER_LIMIT_MW),$(POWER_SUM_DIR)/bad/check.log,FAIL: the summed workload power)

# Partition flip-flops that keep an enable multiplexer, by group
ENABLE_NETLIST ?= $(CHECK_CORR_DIR)/synth.v

.PHONY: enable-flops enable-flops-bad
enable-flops:
	@$(CHECK_PYTHON) flow/enable_flops.py $(ENABLE_NETLIST)

# Strip the cell suffix from one flip-flop, which leaves its enable unknown
enable-flops-bad:
	@mkdir -p $(POWER_DIR)/bad
	@sed -e '0,/\$$_DFFE_[A-Z0-9]*_ /s// /' $(ENABLE_NETLIST) > $(POWER_DIR)/bad/enable_synth.v
	@! cmp -s $(ENABLE_NETLIST) $(POWER_DIR)/bad/enable_synth.v || { echo "enable-flops-bad: no suffix to strip"; exit 1; }
	$(call expect_failure,enable-flops-bad,$(CHECK_PYTHON) flow/enable_flops.py $(POWER_DIR)/bad/enable_synth.v,$(POWER_DIR)/bad/enable_flops.log,lack the cell suffix)
