# ECO 1: status counts per report, on the released top

ECO1_DIR := $(BUILD_ROOT)/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl tb model tests/cases

# Patched copy of the RTL, model and testbench
# The frozen sources are copied, the patch set applied, and the test cases
# written again by the patched model.
$(ECO1_DIR)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) eco/eco1.mk $$(find $(ECO1_COPIED) -type f | sort)

$(ECO1_DIR)/source.done: $(ECO1_DIR)/source.stamp
	@echo "eco1: copying $(ECO1_COPIED) and applying $(notdir $(ECO1_PATCHES))"
	@rm -rf $(addprefix $(ECO1_DIR)/,rtl tb model tests)
	@mkdir -p $(ECO1_DIR)/tests $(ECO1_DIR)/logs
	@cp -r rtl tb model $(ECO1_DIR)/
	@cp -r tests/cases $(ECO1_DIR)/tests/
	@for patch in $(ECO1_PATCHES); do \
		patch -p1 -s -d $(ECO1_DIR) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco1: writing the test cases from the patched model"
	@cd $(ECO1_DIR) && $(MODEL_PYTHON) -m model.gen_cases > logs/cases.log 2>&1 \
		|| { tail -20 logs/cases.log; exit 1; }
	@grep "^cases:" $(ECO1_DIR)/logs/cases.log
	@touch $@

.PHONY: eco1-source
eco1-source: $(ECO1_DIR)/source.done
