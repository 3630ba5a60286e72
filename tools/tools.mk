# Tool commands of the flow

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4

# Place and route
PNR_TOOL := laypnr
PNR_RUN := $(PNR_TOOL) -exit

# Synthesize one level
# $(1) top module, $(2) output folder, $(3) Liberty files (macros last),
# $(4) black-box modules, $(5) reset ports, $(6) constraints
define run_synthesis
	@SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(2) SYNTH_LIBS="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_RESETS="$(5)" SYNTH_SDC=$(6) SYNTH_FILE_LIST=$(2)/files.f \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_DONT_USE=$(TECH_DIR)/dont_use.txt SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(2)/logs/synth.log 2>&1 || { tail -30 $(2)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|Error" $(2)/logs/synth.log || true
endef

# Equivalence
include tools/equiv.mk
