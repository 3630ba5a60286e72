# Frozen base of the top and its metal-only ECO

FREEZE_DIR := $(CHECK_DIR)/freeze
BASE_HRX_DIR ?= $(HRX_DIR)
ECO2_HRX_DIR ?= $(BUILD_ROOT)/eco2/hrx
BASE_FROZEN ?= flow/frozen/base_1_4.sha256
BASE_FREEZE_NOTE ?= routed top of $(BASE_HRX_DIR)

gds_layers = $(CHECK_PYTHON) flow/gds_layers.py --layers $(KIT_LAYERS)
base_freeze = $(CHECK_PYTHON) flow/base_freeze.py --layers $(KIT_LAYERS) \
	--def $(BASE_HRX_DIR)/final.def --gds $(BASE_HRX_DIR)/final.gds

.PHONY: eco2-layers eco2-layers-bad base-freeze base-check base-check-bad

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

# Write the frozen checksums from the base as built
base-freeze:
	@$(call need_files,base-freeze,$(BASE_HRX_DIR)/final.def $(BASE_HRX_DIR)/final.gds $(KIT_LAYERS))
	@$(base_freeze) write --out $(BASE_FROZEN) --note "$(BASE_FREEZE_NOTE)" --command "make base-freeze"

# Recompute the checksums and compare them with the frozen file
base-check:
	@mkdir -p $(FREEZE_DIR)
	@$(base_freeze) check --frozen $(BASE_FROZEN) 2>&1 | tee $(FREEZE_DIR)/base_check.log; exit $${PIPESTATUS[0]}

# A copy of the frozen file with the Via4 digest changed in its first digit
BASE_BAD_FROZEN := $(FREEZE_DIR)/bad/base.sha256
BASE_BAD_LAYER := 66/0

base-check-bad:
	@mkdir -p $(dir $(BASE_BAD_FROZEN))
	@$(call need_files,base-check-bad,$(BASE_FROZEN))
	@awk '$$1 == "layer" && $$2 == "$(BASE_BAD_LAYER)" { $$NF = ($$NF ~ /^0/ ? "1" : "0") substr($$NF, 2) } { print }' \
		$(BASE_FROZEN) > $(BASE_BAD_FROZEN)
	@[ "$$(diff $(BASE_FROZEN) $(BASE_BAD_FROZEN) | grep -c '^>')" = 1 ] \
		|| { echo "base-check-bad: no layer $(BASE_BAD_LAYER) line to change in $(BASE_FROZEN)"; exit 1; }
	$(call expect_failure,base-check-bad,$(base_freeze) check --frozen $(BASE_BAD_FROZEN), \
		$(FREEZE_DIR)/bad/check.log,base_check: FAIL: layer Via4.drawing $(BASE_BAD_LAYER): SHA-256 differs)
