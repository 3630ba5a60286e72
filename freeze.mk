# Frozen release layouts

FREEZE_DIR := $(CHECK_DIR)/freeze
FREEZE_CORR_DIR ?= $(CORR_DIR)
FREEZE_HRX_DIR ?= $(HRX_DIR)
RELEASE_FROZEN ?= flow/frozen/release_1_5_1.sha256
RELEASE_FREEZE_NOTE ?= routed layouts of $(FREEZE_CORR_DIR) and $(FREEZE_HRX_DIR)

release_freeze = $(CHECK_PYTHON) flow/release_freeze.py --layers $(KIT_LAYERS) \
	--def laurel_corr=$(FREEZE_CORR_DIR)/final.def --def laurel_hrx=$(FREEZE_HRX_DIR)/final.def \
	--gds $(FREEZE_HRX_DIR)/final.gds

.PHONY: release-freeze release-check release-check-bad

# Write the frozen checksums from the layouts as built
release-freeze:
	@$(call need_files,release-freeze,$(FREEZE_CORR_DIR)/final.def $(FREEZE_HRX_DIR)/final.def \
		$(FREEZE_HRX_DIR)/final.gds $(KIT_LAYERS))
	@$(release_freeze) write --out $(RELEASE_FROZEN) --note "$(RELEASE_FREEZE_NOTE)" --command "make release-freeze"

# Recompute the checksums and compare them with the frozen file
release-check:
	@mkdir -p $(FREEZE_DIR)
	@$(release_freeze) check --frozen $(RELEASE_FROZEN) 2>&1 | tee $(FREEZE_DIR)/release_check.log; \
		exit $${PIPESTATUS[0]}

# A copy of the frozen file with the Via4 digest changed in its first digit
RELEASE_BAD_FROZEN := $(FREEZE_DIR)/bad/release.sha256
RELEASE_BAD_LAYER := 66/0

release-check-bad:
	@mkdir -p $(dir $(RELEASE_BAD_FROZEN))
	@$(call need_files,release-check-bad,$(RELEASE_FROZEN))
	@awk '$$1 == "layer" && $$2 == "$(RELEASE_BAD_LAYER)" { $$NF = ($$NF ~ /^0/ ? "1" : "0") substr($$NF, 2) } { print }' \
		$(RELEASE_FROZEN) > $(RELEASE_BAD_FROZEN)
	@[ "$$(diff $(RELEASE_FROZEN) $(RELEASE_BAD_FROZEN) | grep -c '^>')" = 1 ] \
		|| { echo "release-check-bad: no layer $(RELEASE_BAD_LAYER) line to change in $(RELEASE_FROZEN)"; exit 1; }
	$(call expect_failure,release-check-bad,$(release_freeze) check --frozen $(RELEASE_BAD_FROZEN), \
		$(FREEZE_DIR)/bad/check.log,release_check: FAIL: layer Via4.drawing $(RELEASE_BAD_LAYER): SHA-256 differs)
