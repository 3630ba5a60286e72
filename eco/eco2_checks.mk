# ECO 2 checks on the ECO top

# Project checks on the ECO top
# The ECO keeps every cell and chain of the base, so the scan chains are
# those that the base top's stitching log gives, with the spare flip-flop
# that ECO 2 uses in its place. The partition and its sign-off run are the
# base's.
ECO2_RUN ?= laurel_hrx_eco2
ECO2_CHECK_DIR ?= $(ECO2_DIR)/checks
ECO2_CHECK_SETTINGS = CHECK_DIR=$(ECO2_CHECK_DIR) CHECK_HRX_DIR=$(ECO2_HRX_DIR) CHECK_HRX_RUN=$(ECO2_RUN) \
	CHECK_HRX_SCAN_LOG=$(HRX_DIR)/logs/5_scan_stitch.log CHECK_HRX_DEF=$(ECO2_HRX_DIR)/final.def \
	XPROP_RTL_DIR=$(ECO2_DIR)/rtl XPROP_TB_DIR=$(ECO2_DIR)/tb XPROP_CASES=$(ECO2_DIR)/tests/cases \
	POWER_CASES_ROOT=$(ECO2_DIR)

# Checks that read the ECO top, and their twins on a faulty copy of its inputs
ECO2_CHECKS := scan-shift xprop tm2-spacing flat-timing ir-hierarchy check-floorplan-top power-sum \
	xprop-bad tm2-spacing-bad flat-timing-bad check-floorplan-top-bad power-sum-bad

# Run every check even after a failure, and list the results at the end
.PHONY: eco2-checks
eco2-checks: $(ECO2_DIR)/source.done
	@mkdir -p $(ECO2_CHECK_DIR)
	@: > $(ECO2_CHECK_DIR)/results.txt; failed=0; \
	for check in $(ECO2_CHECKS); do \
		echo "eco2-checks: $$check"; \
		start=$$(date +%s); \
		log=$(ECO2_CHECK_DIR)/$$check.log; \
		$(MAKE) --no-print-directory $$check $(ECO2_CHECK_SETTINGS) 2>&1 | tee $$log; \
		if [ $${PIPESTATUS[0]} -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		detail=$$(grep -v -e '^make' -e '^ *$$' $$log | tail -1 | cut -c1-100); \
		printf '%-24s %-5s %6d s  %s\n' $$check $$verdict $$(( $$(date +%s) - start )) "$$detail" \
			>> $(ECO2_CHECK_DIR)/results.txt; \
	done; \
	echo "eco2-checks: results on $(ECO2_HRX_DIR) and sign-off run $(ECO2_RUN)"; \
	cat $(ECO2_CHECK_DIR)/results.txt; \
	echo "eco2-checks: $$failed of $(words $(ECO2_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]
