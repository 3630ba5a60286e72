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
