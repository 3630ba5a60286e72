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
