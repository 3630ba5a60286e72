# Four-state simulation for the project checks

SIM_TOOL := poppy
CHECK_SIM_THREADS := 4

# Run a self-checking testbench from an all-X start, untimed
# $(1) label, $(2) testbench top, $(3) sources, defines and plusargs, $(4) log,
# $(5) prefix of the testbench's own lines, $(6) expected verdict (PASS or FAIL)
# The run passes on exit 0 with a "<prefix>: PASS" line. An $$error ends it
# with exit 1, and any other exit is a crash, which never counts as a failure.
define run_four_state
	@echo "$(1): simulating, log in $(4)"
	@start=$$(date +%s); \
	$(SIM_TOOL) sim --top $(2) --threads $(CHECK_SIM_THREADS) -nospecify --timescale 1ns/1ps $(3) 2>&1 \
		| tee $(4) | grep --line-buffered -E '^(ERROR: .*)?$(5): '; status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^$(5): PASS' $(4); then verdict=PASS; \
	elif [ $$status -eq 1 ] && grep -q '$(5): FAIL' $(4); then verdict=FAIL; \
	else echo "$(1): the simulator ended with exit $$status and no verdict"; tail -5 $(4); exit 1; fi; \
	echo "$(1): $$verdict in $$seconds s"; \
	if [ $$verdict != $(6) ]; then \
		[ $(6) = FAIL ] && echo "$(1): the check passed a faulty input"; exit 1; \
	fi; \
	[ $(6) = PASS ] || echo "$(1): the check failed the faulty input, as it must"
endef
