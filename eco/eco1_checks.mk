# ECO 1 checks

# Proofs of the status counts
# Each proof runs on the patched copy, and its bad task on the frozen RTL,
# which wraps, so that it must fail on the hold at 65,535.
ECO1_FORMAL_DIR := $(ECO1_DIR)/formal
ECO1_PROOFS := sample_sets packets_dropped

# Run one task of each proof into its own folder
# $(1) task, $(2) verdict it must give, $(3) assertion that must fail, if any
define run_eco1_proofs
	@mkdir -p $(ECO1_FORMAL_DIR)
	@failed=0; \
	for proof in $(ECO1_PROOFS); do \
		start=$$(date +%s); \
		log=$(ECO1_FORMAL_DIR)/$${proof}_$(1).log; \
		(cd eco/eco1/formal && ECO1_RTL_DIR=$(abspath $(ECO1_DIR)/rtl) \
			sby -f -d $(abspath $(ECO1_FORMAL_DIR))/$${proof}_$(1) $$proof.sby $(1)) > $$log 2>&1; \
		verdict=$$(grep -o 'DONE ([A-Z]*' $$log | cut -c7-); \
		failing=$$(grep -m 1 -o 'basecase: .*Assert failed in [^ ]* [^ ]*' $$log | sed 's/.* //'); \
		[ "$$verdict" = $(2) ] || failed=$$((failed + 1)); \
		[ -z "$(3)" ] || [ "$${failing##*.}" = "$(3)" ] || failed=$$((failed + 1)); \
		printf '%-16s %-5s %-7s %4d s  %s\n' $$proof $(1) "$${verdict:-ERROR}" $$(( $$(date +%s) - start )) "$$failing"; \
	done; \
	[ $$failed -eq 0 ] || { echo "eco1 $(1): not every proof gave $(2)$(if $(3), at $(3)), logs in $(ECO1_FORMAL_DIR)"; exit 1; }
endef

.PHONY: eco1-proofs eco1-proofs-bad
eco1-proofs: $(ECO1_DIR)/source.done
	$(call run_eco1_proofs,proof,PASS,)

eco1-proofs-bad:
	$(call run_eco1_proofs,bad,FAIL,full_hold)

# Project checks on the ECO top
# The ECO adds no register, so the scan chains are those that the base top's
# stitching log gives. The partition and its sign-off run are the base's.
ECO1_HRX_DIR ?= $(ECO1_DIR)/hrx
ECO1_RUN ?= laurel_hrx_eco1
ECO1_TB_DIR ?= $(ECO1_DIR)/tb
ECO1_CASES ?= $(ECO1_DIR)/tests/cases
ECO1_CHECK_DIR ?= $(ECO1_DIR)/checks
ECO1_CHECK_SETTINGS = CHECK_DIR=$(ECO1_CHECK_DIR) CHECK_HRX_DIR=$(ECO1_HRX_DIR) CHECK_HRX_RUN=$(ECO1_RUN) \
	CHECK_HRX_SCAN_LOG=$(HRX_DIR)/logs/5_scan_stitch.log CHECK_HRX_DEF=$(ECO1_HRX_DIR)/final.def \
	XPROP_RTL_DIR=$(ECO1_DIR)/rtl XPROP_TB_DIR=$(ECO1_TB_DIR) XPROP_CASES=$(ECO1_CASES)

# Checks that read the ECO top, and their twins on a faulty copy of its inputs
# The twins scan-shift-bad, ir-hierarchy-bad and check-floorplan-bad read
# only the partition or written reports, so they are the base's as they are.
ECO1_CHECKS := scan-shift xprop tm2-spacing flat-timing ir-hierarchy check-floorplan-top \
	xprop-bad tm2-spacing-bad flat-timing-bad check-floorplan-top-bad

# Run every check even after a failure, and list the results at the end
.PHONY: eco1-checks
eco1-checks: $(ECO1_DIR)/source.done
	@mkdir -p $(ECO1_CHECK_DIR)
	@: > $(ECO1_CHECK_DIR)/results.txt; failed=0; \
	for check in $(ECO1_CHECKS); do \
		echo "eco1-checks: $$check"; \
		start=$$(date +%s); \
		log=$(ECO1_CHECK_DIR)/$$check.log; \
		$(MAKE) --no-print-directory $$check $(ECO1_CHECK_SETTINGS) 2>&1 | tee $$log; \
		if [ $${PIPESTATUS[0]} -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		detail=$$(grep -v -e '^make' -e '^ *$$' $$log | tail -1 | cut -c1-100); \
		printf '%-24s %-5s %6d s  %s\n' $$check $$verdict $$(( $$(date +%s) - start )) "$$detail" \
			>> $(ECO1_CHECK_DIR)/results.txt; \
	done; \
	echo "eco1-checks: results on $(ECO1_HRX_DIR) and sign-off run $(ECO1_RUN)"; \
	cat $(ECO1_CHECK_DIR)/results.txt; \
	echo "eco1-checks: $$failed of $(words $(ECO1_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]
