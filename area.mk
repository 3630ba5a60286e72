# Cell area by unit and class

AREA_DIR := $(BUILD_ROOT)/area
AREA_CORR_DIR ?= $(CORR_DIR)
AREA_HRX_DIR ?= $(HRX_DIR)
AREA_TOP_DIR ?= $(AREA_HRX_DIR)
AREA_UNIT_DIR ?= $(UNIT_DIR)
AREA_PARTITION_LEF ?= $(AREA_CORR_DIR)/abstract/laurel_corr.lef
area_breakdown = python3 flow/area_breakdown.py

AREA_VIEWS = --cell-lef $(CELL_LEF) --settings flow/settings.tcl --liberty $(SLOW_CELL_LIB)
AREA_CORR = --design $(DESIGN_DIR)/laurel_corr.json $(AREA_VIEWS) \
	--memory-lef $(foreach sram,$(CORR_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	--synth $(AREA_CORR_DIR)/synth.v --kept $(AREA_UNIT_DIR)/laurel_corr/synth.v \
	--scan-def $(AREA_CORR_DIR)/5_scan_stitch.def --routed $(AREA_CORR_DIR)/final.v --routed-def $(AREA_CORR_DIR)/final.def
AREA_HRX = --design $(DESIGN_DIR)/laurel_hrx.json $(AREA_VIEWS) \
	--memory-lef $(foreach sram,$(HRX_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) --partition-lef $(AREA_PARTITION_LEF) \
	--synth $(AREA_HRX_DIR)/synth.v --kept $(AREA_UNIT_DIR)/laurel_hrx/synth.v \
	--scan-def $(AREA_HRX_DIR)/5_scan_stitch.def --routed $(AREA_TOP_DIR)/final.v --routed-def $(AREA_TOP_DIR)/final.def
AREA_INPUTS = $(AREA_CORR_DIR)/synth.v $(AREA_CORR_DIR)/5_scan_stitch.def $(AREA_CORR_DIR)/final.v \
	$(AREA_CORR_DIR)/final.def $(AREA_HRX_DIR)/synth.v $(AREA_HRX_DIR)/5_scan_stitch.def $(AREA_TOP_DIR)/final.v \
	$(AREA_TOP_DIR)/final.def $(AREA_UNIT_DIR)/laurel_corr/synth.v $(AREA_UNIT_DIR)/laurel_hrx/synth.v \
	$(AREA_PARTITION_LEF)

# The outline rule of the specification's Floorplan section, with the
# scan-ready cell areas that the frozen outlines were derived from
AREA_TARGET_DIE ?= 12477000
AREA_OUTLINE = --floorplan flow/floorplan.tcl --cell-lef $(CELL_LEF) --top-def $(AREA_TOP_DIR)/final.def \
	--utilization laurel_corr=0.53 laurel_hrx=0.52 --growth laurel_corr=1.08 laurel_hrx=1.24 \
	--aspect laurel_corr=1 laurel_hrx=0.5 --frozen-cells laurel_corr=541135 laurel_hrx=224850 \
	--partitions 4 --channel-sites 83 --halo 20 --target-die $(AREA_TARGET_DIE)

.PHONY: area-breakdown area-breakdown-bad
area-breakdown:
	@$(call need_files,area-breakdown,$(AREA_INPUTS))
	@mkdir -p $(AREA_DIR)
	@$(area_breakdown) level $(AREA_CORR) --out-dir $(AREA_DIR)
	@$(area_breakdown) level $(AREA_HRX) --out-dir $(AREA_DIR)
	@$(area_breakdown) outline --corr-json $(AREA_DIR)/area_laurel_corr.json --hrx-json $(AREA_DIR)/area_laurel_hrx.json \
		$(AREA_OUTLINE) --out-dir $(AREA_DIR)

# A partition netlist with a statement the reader does not know, and a
# routed DEF that lacks one cell of its netlist
AREA_BAD_DIR := $(AREA_DIR)/bad

area-breakdown-bad:
	@$(call need_files,area-breakdown-bad,$(AREA_CORR_DIR)/synth.v $(AREA_CORR_DIR)/final.def)
	@mkdir -p $(AREA_BAD_DIR)
	@sed -e '0,/^ *wire /s//  supply0 ground;\n  wire /' $(AREA_CORR_DIR)/synth.v > $(AREA_BAD_DIR)/synth.v
	@! cmp -s $(AREA_CORR_DIR)/synth.v $(AREA_BAD_DIR)/synth.v || { echo "area-breakdown-bad: no wire line to follow"; exit 1; }
	$(call expect_failure,area-breakdown-bad,$(area_breakdown) level $(AREA_CORR) --synth $(AREA_BAD_DIR)/synth.v \
		--out-dir $(AREA_BAD_DIR),$(AREA_BAD_DIR)/unparsed.log,synth.v line [0-9]*: cannot parse)
	@sed -e '0,/^ *- [^ ]* sg13g2_inv_1 /{//d}' $(AREA_CORR_DIR)/final.def > $(AREA_BAD_DIR)/final.def
	@! cmp -s $(AREA_CORR_DIR)/final.def $(AREA_BAD_DIR)/final.def || { echo "area-breakdown-bad: no inverter to drop"; exit 1; }
	$(call expect_failure,area-breakdown-bad,$(area_breakdown) level $(AREA_CORR) --routed-def $(AREA_BAD_DIR)/final.def \
		--out-dir $(AREA_BAD_DIR),$(AREA_BAD_DIR)/missing.log,1 only in the netlist)
