# Laurel-HRX build

.DEFAULT_GOAL := help
SHELL := /bin/bash

# ---------------------------------------------------------------------------
# Physical design flow
# ---------------------------------------------------------------------------

include tools/tools.mk

BUILD_ROOT ?= build
DESIGN_DIR ?= designs
TECH_DIR := build/tech
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
STAGES := 1_floorplan 2_scan_swap 3_power_grid 4_global_place 4_spare_cells 5_scan_stitch 6_detail_place \
	7_clock_tree 8_global_route 9_detail_route 10_eco 11_finish
STAMP := flow/stamp.sh
CHECKER := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

CORR_DIR := $(BUILD_ROOT)/corr
HRX_DIR := $(BUILD_ROOT)/hrx
PARTITION_DIR := $(CORR_DIR)/abstract
PARTITION_LEF := $(PARTITION_DIR)/laurel_corr.lef
PARTITION_SLOW_LIB := $(PARTITION_DIR)/laurel_corr_slow_1p08V_125C.lib
PARTITION_FAST_LIB := $(PARTITION_DIR)/laurel_corr_fast_1p32V_m40C.lib
PARTITION_GDS := $(CORR_DIR)/final.gds

# Layouts of the cells and memories for the GDS merge
KLAYOUT := klayout -zz
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CORR_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
HRX_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist
CORR_MERGE_LEF := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(CORR_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
CORR_MERGE_GDS := $(CELL_GDS) $(foreach sram,$(CORR_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
HRX_MERGE_LEF := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(HRX_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_LEF)
HRX_MERGE_GDS := $(CELL_GDS) $(foreach sram,$(HRX_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PARTITION_GDS)

.PHONY: FORCE
FORCE:

# Technology set-up
TECH_FILES := $(TECH_DIR)/tracks.tcl $(TECH_DIR)/layer_adjust.tcl $(TECH_DIR)/dont_use.txt \
	$(TECH_DIR)/clock_cells.txt $(TECH_DIR)/hold_buffers.txt

$(TECH_DIR)/tech.stamp: FORCE
	@$(STAMP) $@ flow/tech_setup.tcl $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/make_tracks.tcl \
		$(PLATFORM_DIR)/fastroute.tcl $(SLOW_CELL_LIB)

$(TECH_FILES) &: $(TECH_DIR)/tech.stamp
	@tclsh flow/tech_setup.tcl $(TECH_DIR)

.PHONY: tech
tech: $(TECH_FILES)

# Source lists from the design descriptions
$(CORR_DIR)/files.f: $(DESIGN_DIR)/laurel_corr.json FORCE
	@mkdir -p $(CORR_DIR)/logs
	@flow/file_list.py $< $@

$(HRX_DIR)/files.f: $(DESIGN_DIR)/laurel_hrx.json FORCE
	@mkdir -p $(HRX_DIR)/logs
	@flow/file_list.py $< $@

# Partition synthesis, with its two memories as Liberty black boxes
CORR_LIBS := $(SLOW_CELL_LIB) \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

$(CORR_DIR)/synth.stamp: $(CORR_DIR)/files.f $(TECH_FILES) FORCE
	@$(STAMP) $@ $(CORR_DIR)/files.f $$(grep -v '^+' $(CORR_DIR)/files.f) $(SYNTH_SCRIPT) tools/tools.mk \
		$(wildcard constraints/laurel_corr*.sdc) $(TECH_DIR)/dont_use.txt

$(CORR_DIR)/synth.v: $(CORR_DIR)/synth.stamp
	@echo "synthesis: laurel_corr"
	$(call run_synthesis,laurel_corr,$(CORR_DIR),$(CORR_LIBS),,core_rst_n,constraints/laurel_corr_flow.sdc)

# Top synthesis, with the buffer memories and the placed partition as macros
HRX_LIBS := $(SLOW_CELL_LIB) \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PARTITION_SLOW_LIB)

$(HRX_DIR)/synth.stamp: $(HRX_DIR)/files.f $(TECH_FILES) $(PARTITION_SLOW_LIB) FORCE
	@$(STAMP) $@ $(HRX_DIR)/files.f $$(grep -v '^+' $(HRX_DIR)/files.f) $(SYNTH_SCRIPT) tools/tools.mk \
		$(wildcard constraints/laurel_hrx*.sdc) $(TECH_DIR)/dont_use.txt $(PARTITION_SLOW_LIB)

$(HRX_DIR)/synth.v: $(HRX_DIR)/synth.stamp
	@echo "synthesis: laurel_hrx"
	$(call run_synthesis,laurel_hrx,$(HRX_DIR),$(HRX_LIBS),laurel_corr,core_rst_n stream_rst_n,constraints/laurel_hrx_flow.sdc)

# Layout stages of one level
# $(1) level folder, $(2) module, $(3) inputs that every stage reads,
# $(4) LEF and $(5) GDS files for the GDS merge
define layout_stages
$(1)/1_floorplan.stamp: $(1)/synth.v $(3) FORCE
	@$$(STAMP) $$@ flow/floorplan.tcl flow/settings.tcl flow/pins/$(2).pins $(1)/synth.v $(3)
$(1)/2_scan_swap.stamp: $(1)/1_floorplan.odb FORCE
	@$$(STAMP) $$@ flow/scan_swap.tcl flow/settings.tcl $(1)/1_floorplan.odb $(3)
$(1)/3_power_grid.stamp: $(1)/2_scan_swap.odb FORCE
	@$$(STAMP) $$@ flow/power_grid.tcl flow/settings.tcl $(1)/2_scan_swap.odb $(3)
$(1)/4_global_place.stamp: $(1)/3_power_grid.odb FORCE
	@$$(STAMP) $$@ flow/global_place.tcl flow/settings.tcl $(1)/3_power_grid.odb $(3)
$(1)/4_spare_cells.stamp: $(1)/4_global_place.odb FORCE
	@$$(STAMP) $$@ flow/spare_cells.tcl flow/spare_reach.tcl flow/settings.tcl $(1)/4_global_place.odb $(3)
$(1)/5_scan_stitch.stamp: $(1)/4_spare_cells.odb FORCE
	@$$(STAMP) $$@ flow/scan_stitch.tcl flow/settings.tcl $(1)/4_spare_cells.odb $(3)
$(1)/6_detail_place.stamp: $(1)/5_scan_stitch.odb FORCE
	@$$(STAMP) $$@ flow/detail_place.tcl flow/settings.tcl $(1)/5_scan_stitch.odb $(3)
$(1)/7_clock_tree.stamp: $(1)/6_detail_place.odb FORCE
	@$$(STAMP) $$@ flow/clock_tree.tcl flow/settings.tcl $(1)/6_detail_place.odb $(3)
$(1)/8_global_route.stamp: $(1)/7_clock_tree.odb FORCE
	@$$(STAMP) $$@ flow/global_route.tcl flow/settings.tcl $(1)/7_clock_tree.odb $(3)
$(1)/9_detail_route.stamp: $(1)/8_global_route.odb FORCE
	@$$(STAMP) $$@ flow/detail_route.tcl flow/settings.tcl $(1)/8_global_route.odb $(3)
$(1)/10_eco.stamp: $(1)/9_detail_route.odb FORCE
	@$$(STAMP) $$@ flow/eco.tcl flow/settings.tcl $(1)/9_detail_route.odb $(3)
$(1)/11_finish.stamp: $(1)/10_eco.odb FORCE
	@$$(STAMP) $$@ flow/finish.tcl flow/spare_reach.tcl flow/settings.tcl $(1)/10_eco.odb $(3)

$(1)/%.odb: $(1)/%.stamp
	@echo "layout: $(2) $$*"
	@mkdir -p $(1)/logs
	@stage=$$*; LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) \
		$$(PNR_RUN) flow/$$$${stage#*_}.tcl > $(1)/logs/$$*.log 2>&1 || { tail -30 $(1)/logs/$$*.log; exit 1; }

# Placed timing at the slow corner in each mode
$(1)/reports/timing.stamp: $(1)/6_detail_place.odb FORCE
	@$$(STAMP) $$@ flow/report_timing.tcl flow/settings.tcl $(1)/6_detail_place.odb $(3) \
		$$(wildcard constraints/$(2)*.sdc)
$(1)/reports/timing.summary: $(1)/reports/timing.stamp
	@for mode in func shift; do \
		echo "timing: $(2) $$$$mode"; \
		LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) MODE=$$$$mode \
		CHECKPOINT=$(1)/6_detail_place.odb $$(PNR_RUN) flow/report_timing.tcl \
			> $(1)/logs/timing_$$$$mode.log 2>&1 || { tail -30 $(1)/logs/timing_$$$$mode.log; exit 1; }; \
	done
	cat $(1)/reports/6_detail_place_*_slow_1p08V_125C.summary > $$@
	@cat $$@

# Final views, written by the finishing stage
$(1)/final.def $(1)/final.odb $(1)/final.v $(1)/final_pg.v $(1)/final.spef &: $(1)/11_finish.odb
	@test -f $$@

# GDS merge of the routed layout
$(1)/final_gds.stamp: $(1)/final.def $(4) $(5) FORCE
	@$$(STAMP) $$@ flow/gds_merge.py $(1)/final.def $(LAYER_MAP) $(4) $(5)
$(1)/final.gds: $(1)/final_gds.stamp
	@echo "gds: $(2)"
	@$$(KLAYOUT) -r flow/gds_merge.py -rd def=$(1)/final.def -rd out=$$@ -rd map=$(LAYER_MAP) \
		-rd lefs="$(4)" -rd cells="$(5)" > $(1)/logs/gds_merge.log 2>&1 \
		|| { tail -20 $(1)/logs/gds_merge.log; exit 1; }
	@grep "gds_merge:" $(1)/logs/gds_merge.log | tail -2

# Pictures of the routed layout and the global-route congestion
$(1)/route_pictures.done: $(1)/11_finish.odb flow/picture.tcl flow/congestion_picture.tcl
	@for stage in 7_clock_tree 11_finish; do \
		LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) PICTURE_DEF=$(1)/$$$$stage.def \
			$(CHECKER) flow/picture.tcl > $(1)/logs/picture_$$$$stage.log 2>&1 || exit 1; \
	done
	@LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) PICTURE_DEF=$(1)/8_global_route.def \
		$(CHECKER) flow/congestion_picture.tcl > $(1)/logs/picture_congestion.log 2>&1
	@grep -A7 "Final congestion report" $(1)/logs/picture_congestion.log
	@touch $$@

# Floorplan and scan check of the placed layout
$(1)/check_floorplan.log: $(1)/6_detail_place.odb flow/check_floorplan.tcl flow/pins/$(2).pins
	@LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) CHECK_DEF=$(1)/6_detail_place.def \
		$(CHECKER) flow/check_floorplan.tcl > $$@.tmp 2>&1 || { grep check_floorplan $$@.tmp; exit 1; }
	@grep check_floorplan $$@.tmp
	@mv $$@.tmp $$@

# Pictures of each stage
$(1)/pictures.done: $(1)/6_detail_place.odb
	@for stage in 1_floorplan 3_power_grid 6_detail_place; do \
		LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) PICTURE_DEF=$(1)/$$$$stage.def \
			$(CHECKER) flow/picture.tcl > $(1)/logs/picture_$$$$stage.log 2>&1 || exit 1; \
	done
	@touch $$@
endef

CORR_INPUTS := $(TECH_FILES) flow/layer_rc.tcl constraints/laurel_corr_flow.sdc constraints/laurel_corr.sdc
HRX_INPUTS := $(TECH_FILES) flow/layer_rc.tcl constraints/laurel_hrx_flow.sdc constraints/laurel_hrx.sdc \
	$(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)

$(eval $(call layout_stages,$(CORR_DIR),laurel_corr,$(CORR_INPUTS),$(CORR_MERGE_LEF),$(CORR_MERGE_GDS)))
$(eval $(call layout_stages,$(HRX_DIR),laurel_hrx,$(HRX_INPUTS),$(HRX_MERGE_LEF),$(HRX_MERGE_GDS)))
.PRECIOUS: $(CORR_DIR)/%.odb $(HRX_DIR)/%.odb $(CORR_DIR)/%.stamp $(HRX_DIR)/%.stamp \
	$(CORR_DIR)/final.% $(HRX_DIR)/final.%

# Partition views from its routed layout, one corner a session
PARTITION_VIEWS := $(PARTITION_LEF) $(foreach corner,$(CORNERS),$(PARTITION_DIR)/laurel_corr_$(corner).lib)

$(PARTITION_DIR)/views.stamp: $(CORR_DIR)/final.odb FORCE
	@$(STAMP) $@ flow/abstract.tcl flow/settings.tcl $(CORR_DIR)/final.odb $(CORR_DIR)/final.spef $(CORR_INPUTS)

# Each corner's view reads the extraction with that corner's capacitance,
# 1.12 and 0.88 times the typical one at the slow and fast corners, as
# sign-off times the partition.
CAPACITANCE_SCALE := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88

$(PARTITION_VIEWS) &: $(PARTITION_DIR)/views.stamp
	@mkdir -p $(PARTITION_DIR)
	@for entry in $(CAPACITANCE_SCALE); do \
		corner=$${entry%%:*}; scale=$${entry#*:}; \
		echo "views: laurel_corr $$corner, capacitance x$$scale"; \
		sed -e "0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $$scale PF/" $(CORR_DIR)/final.spef > $(PARTITION_DIR)/final_$$corner.spef; \
		grep -q "^\*C_UNIT $$scale PF$$" $(PARTITION_DIR)/final_$$corner.spef || { echo "views: no C_UNIT of 1 PF in final.spef"; exit 1; }; \
		LEVEL=laurel_corr BUILD_DIR=$(CORR_DIR) TECH_DIR=$(TECH_DIR) CORNER=$$corner \
		ABSTRACT_SPEF=$(PARTITION_DIR)/final_$$corner.spef \
		$(PNR_RUN) flow/abstract.tcl > $(CORR_DIR)/logs/abstract_$$corner.log 2>&1 \
			|| { tail -30 $(CORR_DIR)/logs/abstract_$$corner.log; exit 1; }; \
		rm -f $(PARTITION_DIR)/final_$$corner.spef; \
	done

# Floorplans with one fault each, which the check must fail
# The partition's faults need only its own flow, so CI runs them; the
# partition off the top's grid needs the placed top.
BAD_DIR := $(CORR_DIR)/bad

$(BAD_DIR)/%.def: $(CORR_DIR)/6_detail_place.odb flow/floorplan_fault.py
	@mkdir -p $(dir $@)
	@flow/floorplan_fault.py $(CORR_DIR)/6_detail_place.def $@ $*

$(HRX_DIR)/bad/%.def: $(HRX_DIR)/6_detail_place.odb flow/floorplan_fault.py
	@mkdir -p $(dir $@)
	@flow/floorplan_fault.py $(HRX_DIR)/6_detail_place.def $@ $*

# Run the check on one faulty floorplan, which must fail on the named item
# $(1) module, $(2) level folder, $(3) fault, $(4) words of the failing item
define expect_floorplan_failure
	@if LEVEL=$(1) BUILD_DIR=$(2) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) CHECK_DEF=$(2)/bad/$(3).def \
		$(CHECKER) flow/check_floorplan.tcl > $(2)/bad/$(3).log 2>&1; then \
		echo "check-floorplan-bad: the check passed the fault $(3)"; exit 1; \
	fi
	@grep -q "check_floorplan: FAIL: .*$(4)" $(2)/bad/$(3).log \
		|| { echo "check-floorplan-bad: $(3) failed for another reason"; grep FAIL $(2)/bad/$(3).log; exit 1; }
	@echo "check-floorplan-bad: $(3) fails: $$(grep -m 1 'check_floorplan: FAIL: .*$(4)' $(2)/bad/$(3).log | cut -c24-140)"
endef

# Spare stage with one cluster removed, which must stop on the reach
# The fault drops the cluster that is the only one within reach of the most
# registers, and the stage writes no checkpoint of its own.
SPARE_BAD_DIR := $(CORR_DIR)/spare_bad

.PHONY: spare-reach-bad
spare-reach-bad: $(CORR_DIR)/4_global_place.odb
	@mkdir -p $(SPARE_BAD_DIR)
	@ln -sf ../4_global_place.odb $(SPARE_BAD_DIR)/4_global_place.odb
	@echo "spare-reach-bad: laurel_corr spare stage with one cluster removed"
	@if LEVEL=laurel_corr BUILD_DIR=$(SPARE_BAD_DIR) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) \
		SPARE_FAULT=remove_cluster $(PNR_RUN) flow/spare_cells.tcl > $(SPARE_BAD_DIR)/spare_cells.log 2>&1; then \
		echo "spare-reach-bad: the stage passed with a cluster removed"; exit 1; \
	fi
	@grep -q "spare_cells: [0-9]* of [0-9]* registers beyond the spare reach of 350 um" $(SPARE_BAD_DIR)/spare_cells.log \
		|| { echo "spare-reach-bad: the stage failed for another reason"; tail -5 $(SPARE_BAD_DIR)/spare_cells.log; exit 1; }
	@test ! -e $(SPARE_BAD_DIR)/4_spare_cells.odb || { echo "spare-reach-bad: the stage wrote a checkpoint"; exit 1; }
	@grep "spare_cells: fault:" $(SPARE_BAD_DIR)/spare_cells.log
	@echo "spare-reach-bad: the stage fails: $$(grep -m 1 -o 'spare_cells: [0-9]* of [0-9]* registers beyond.*' $(SPARE_BAD_DIR)/spare_cells.log | cut -d' ' -f2-)"

# Layout checks of sign-off on a routed level, without the decks and the
# function, logic and power checks
SIGNOFF_LAYOUT_CHECKS := slack,electrical,placement,routing,antenna,macros,grid

# Level targets
.PHONY: corr-synth corr-place corr-cts corr-groute corr-route corr-eco corr-gds corr-views corr-timing corr-check
.PHONY: corr-pictures corr-route-pictures corr-signoff-layout corr-signoff
corr-synth: $(CORR_DIR)/synth.v
corr-place: $(CORR_DIR)/6_detail_place.odb
corr-cts: $(CORR_DIR)/7_clock_tree.odb
corr-groute: $(CORR_DIR)/8_global_route.odb
corr-route: $(CORR_DIR)/final.def
corr-eco: $(CORR_DIR)/10_eco.odb
corr-gds: $(CORR_DIR)/final.gds
corr-views: $(PARTITION_VIEWS)
corr-timing: $(CORR_DIR)/reports/timing.summary
corr-check: $(CORR_DIR)/check_floorplan.log
corr-pictures: $(CORR_DIR)/pictures.done
corr-route-pictures: $(CORR_DIR)/route_pictures.done
corr-signoff-layout: $(CORR_DIR)/final.def $(CORR_DIR)/final.gds
	signoff run signoff/laurel_corr.toml -j 4 --only $(SIGNOFF_LAYOUT_CHECKS) --out $(BUILD_ROOT)/signoff_corr_layout
corr-signoff: $(CORR_DIR)/final.def $(CORR_DIR)/final.gds $(CORR_DIR)/synth.v
	signoff run signoff/laurel_corr.toml -j 4

.PHONY: hrx-synth hrx-place hrx-cts hrx-groute hrx-route hrx-eco hrx-gds hrx-timing hrx-check
.PHONY: hrx-pictures hrx-route-pictures hrx-signoff-layout
hrx-synth: $(HRX_DIR)/synth.v
hrx-place: $(HRX_DIR)/6_detail_place.odb
hrx-cts: $(HRX_DIR)/7_clock_tree.odb
hrx-groute: $(HRX_DIR)/8_global_route.odb
hrx-route: $(HRX_DIR)/final.def
hrx-eco: $(HRX_DIR)/10_eco.odb
hrx-gds: $(HRX_DIR)/final.gds
hrx-timing: $(HRX_DIR)/reports/timing.summary
hrx-check: $(HRX_DIR)/check_floorplan.log
hrx-pictures: $(HRX_DIR)/pictures.done
hrx-route-pictures: $(HRX_DIR)/route_pictures.done
hrx-signoff-layout: $(HRX_DIR)/final.def $(HRX_DIR)/final.gds
	signoff run signoff/laurel_hrx.toml -j 4 --only $(SIGNOFF_LAYOUT_CHECKS) --out $(BUILD_ROOT)/signoff_hrx_layout

# Buffers, inverters and ties that layout added to each routed level, by the
# net they serve and the stage that added them
CENSUS_DIRS ?= $(CORR_DIR) $(HRX_DIR)

.PHONY: buffer-census
buffer-census:
	@for dir in $(CENSUS_DIRS); do python3 flow/buffer_census.py $$dir || exit 1; done

.PHONY: place route gds timing check-floorplan check-floorplan-bad check-floorplan-bad-top pictures
place: corr-place hrx-place
route: corr-route hrx-route
gds: corr-gds hrx-gds
timing: corr-timing hrx-timing
check-floorplan: corr-check hrx-check
pictures: corr-pictures hrx-pictures

check-floorplan-bad: $(BAD_DIR)/pin_moved.def $(BAD_DIR)/strap_shifted.def $(BAD_DIR)/die_grown.def
	$(call expect_floorplan_failure,laurel_corr,$(CORR_DIR),pin_moved,pin sides wrong)
	$(call expect_floorplan_failure,laurel_corr,$(CORR_DIR),strap_shifted,Metal5 straps)
	$(call expect_floorplan_failure,laurel_corr,$(CORR_DIR),die_grown,die 1157.28)

check-floorplan-bad-top: $(HRX_DIR)/bad/partition_off_grid.def
	$(call expect_floorplan_failure,laurel_hrx,$(HRX_DIR),partition_off_grid,u_corr1 origin)

.PHONY: clean-layout
clean-layout:
	rm -rf $(CORR_DIR) $(HRX_DIR) $(TECH_DIR)

# ---------------------------------------------------------------------------
# RTL, testbench and sign-off
# ---------------------------------------------------------------------------

include model/model.mk
include tb/sim.mk
include tests/formal/formal.mk
include tests/units/units.mk
include ci.mk
include signoff.mk
include views.mk
include tools/unit_sizes.mk
include power.mk
include area.mk
include tests/compare/compare.mk
include freeze.mk


# ---------------------------------------------------------------------------
# Help
# ---------------------------------------------------------------------------

.PHONY: help
help:
	@echo "Layout targets:"
	@echo "  tech                 technology set-up from the PDK into $(TECH_DIR)"
	@echo "  corr-synth corr-place corr-cts corr-groute corr-route corr-eco corr-gds corr-views"
	@echo "  corr-timing corr-check corr-pictures corr-route-pictures corr-signoff-layout corr-signoff"
	@echo "  hrx-synth hrx-place hrx-cts hrx-groute hrx-route hrx-eco hrx-gds"
	@echo "  hrx-timing hrx-check hrx-pictures hrx-route-pictures hrx-signoff-layout"
	@echo "  place route gds timing check-floorplan pictures   both levels"
	@echo "  buffer-census        buffers, inverters and ties that layout added to each routed level, by the net they serve"
	@echo "  check-floorplan-bad  shows that the check fails a moved pin, a shifted strap and a grown die"
	@echo "  check-floorplan-bad-top  shows that it fails a partition off the top's grid"
	@echo "  spare-reach-bad      shows that the spare stage stops when one cluster is removed"
	@echo "  views                hand-off views of both levels into $(VIEWS_DIR)"
	@echo "  views-sdc-check views-check   checks of the views; each has a -bad twin"
	@echo "  power-breakdown      each level's sign-off power by group into build/power"
	@echo "  power-sum            workload power of the four partition copies and the top's own cells"
	@echo "  area-breakdown       cell area of both levels by unit and class at each stage, and the top die, into $(AREA_DIR)"
	@echo "                       (reads the kept-hierarchy netlists of unit-sizes)"
	@echo "  area-breakdown-bad   shows that it fails an unknown netlist statement and a DEF that lacks a cell"
	@echo "  gating-compare       the RTL against the ungated base, cycle by cycle at every port"
	@echo "  respin-compare       the RTL against the folded RTL of f3be150, each port group where it is sampled"
	@echo "  respin-compare-bad respin-compare-masked respin-table-bad   faulty twins that must fail, a twin that must pass, faulty tables"
	@echo "  release-freeze       writes both levels' DEF checksums and the top's GDS layer digests into $(RELEASE_FROZEN)"
	@echo "  release-check release-check-bad   checks the layouts against that file, and shows that a changed checksum fails"
	@echo "  clean-layout"
