# Frozen base of the top and its metal-only ECO

FREEZE_DIR := $(CHECK_DIR)/freeze
BASE_HRX_DIR ?= $(HRX_DIR)
ECO2_HRX_DIR ?= $(BUILD_ROOT)/eco2/hrx

gds_layers = $(CHECK_PYTHON) flow/gds_layers.py --layers $(KIT_LAYERS)

.PHONY: eco2-layers eco2-layers-bad

# Compare the ECO's GDS with the base, layer by layer
eco2-layers:
	@mkdir -p $(FREEZE_DIR)
	@$(call need_files,eco2-layers,$(BASE_HRX_DIR)/final.gds $(ECO2_HRX_DIR)/final.gds $(KIT_LAYERS))
	@echo "eco2-layers: $(ECO2_HRX_DIR)/final.gds against the base $(BASE_HRX_DIR)/final.gds"
	@$(gds_layers) compare $(BASE_HRX_DIR)/final.gds $(ECO2_HRX_DIR)/final.gds 2>&1 \
		| tee $(FREEZE_DIR)/eco2_layers.log; exit $${PIPESTATUS[0]}

# Copies of the base with one change each: a piece of Metal2, which must
# pass, then a Metal5 square, a Via4 moved one site and a cell moved one
# site, which must fail
ECO2_BAD_DIR := $(FREEZE_DIR)/eco2_bad
ECO2_FAULTS := metal2_shape metal5_shape via4_moved cell_moved

eco2-layers-bad:
	@mkdir -p $(ECO2_BAD_DIR)
	@$(call need_files,eco2-layers-bad,$(BASE_HRX_DIR)/final.gds $(KIT_LAYERS))
	@for fault in $(ECO2_FAULTS); do \
		$(CHECK_PYTHON) flow/gds_fault.py $(BASE_HRX_DIR)/final.gds $(ECO2_BAD_DIR)/$$fault.gds $$fault \
			--layers $(KIT_LAYERS) || exit 1; \
	done
	@echo "eco2-layers-bad: Metal2 alone must pass, log in $(ECO2_BAD_DIR)/metal2_shape.log"
	@$(gds_layers) compare $(BASE_HRX_DIR)/final.gds $(ECO2_BAD_DIR)/metal2_shape.gds \
		> $(ECO2_BAD_DIR)/metal2_shape.log 2>&1 || { cat $(ECO2_BAD_DIR)/metal2_shape.log; \
		echo "eco2-layers-bad: the check failed a change on Metal2 alone"; exit 1; }
	@grep -v ' equal$$' $(ECO2_BAD_DIR)/metal2_shape.log
	$(call expect_failure,eco2-layers-bad metal5_shape,$(gds_layers) compare $(BASE_HRX_DIR)/final.gds \
		$(ECO2_BAD_DIR)/metal5_shape.gds,$(ECO2_BAD_DIR)/metal5_shape.log,gds_layers: FAIL: layer Metal5.drawing)
	$(call expect_failure,eco2-layers-bad via4_moved,$(gds_layers) compare $(BASE_HRX_DIR)/final.gds \
		$(ECO2_BAD_DIR)/via4_moved.gds,$(ECO2_BAD_DIR)/via4_moved.log,gds_layers: FAIL: layer Via4.drawing)
	$(call expect_failure,eco2-layers-bad cell_moved,$(gds_layers) compare $(BASE_HRX_DIR)/final.gds \
		$(ECO2_BAD_DIR)/cell_moved.gds,$(ECO2_BAD_DIR)/cell_moved.log,gds_layers: FAIL: hierarchy: cell)
	@rm -f $(ECO2_FAULTS:%=$(ECO2_BAD_DIR)/%.gds)
