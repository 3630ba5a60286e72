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
STAGES := 1_floorplan 2_scan_swap 3_power_grid 4_global_place 5_scan_stitch 6_detail_place
STAMP := flow/stamp.sh
CHECKER := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

CORR_DIR := $(BUILD_ROOT)/corr
HRX_DIR := $(BUILD_ROOT)/hrx
PARTITION_DIR := $(CORR_DIR)/abstract
PARTITION_LEF := $(PARTITION_DIR)/laurel_corr.lef
PARTITION_SLOW_LIB := $(PARTITION_DIR)/laurel_corr_slow_1p08V_125C.lib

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
# $(1) level folder, $(2) module, $(3) inputs that every stage reads
define layout_stages
$(1)/1_floorplan.stamp: $(1)/synth.v $(3) FORCE
	@$$(STAMP) $$@ flow/floorplan.tcl flow/settings.tcl $(1)/synth.v $(3)
$(1)/2_scan_swap.stamp: $(1)/1_floorplan.odb FORCE
	@$$(STAMP) $$@ flow/scan_swap.tcl flow/settings.tcl $(1)/1_floorplan.odb $(3)
$(1)/3_power_grid.stamp: $(1)/2_scan_swap.odb FORCE
	@$$(STAMP) $$@ flow/power_grid.tcl flow/settings.tcl $(1)/2_scan_swap.odb $(3)
$(1)/4_global_place.stamp: $(1)/3_power_grid.odb FORCE
	@$$(STAMP) $$@ flow/global_place.tcl flow/settings.tcl $(1)/3_power_grid.odb $(3)
$(1)/5_scan_stitch.stamp: $(1)/4_global_place.odb FORCE
	@$$(STAMP) $$@ flow/scan_stitch.tcl flow/settings.tcl $(1)/4_global_place.odb $(3)
$(1)/6_detail_place.stamp: $(1)/5_scan_stitch.odb FORCE
	@$$(STAMP) $$@ flow/detail_place.tcl flow/settings.tcl $(1)/5_scan_stitch.odb $(3)

$(1)/%.odb: $(1)/%.stamp
	@echo "layout: $(2) $$*"
	@mkdir -p $(1)/logs
	@stage=$$*; LEVEL=$(2) BUILD_DIR=$(1) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) \
		$$(PNR_RUN) flow/$$$${stage#?_}.tcl > $(1)/logs/$$*.log 2>&1 || { tail -30 $(1)/logs/$$*.log; exit 1; }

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

# Floorplan and scan check of the placed layout
$(1)/check_floorplan.log: $(1)/6_detail_place.odb flow/check_floorplan.tcl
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

CORR_INPUTS := $(TECH_FILES) constraints/laurel_corr_flow.sdc constraints/laurel_corr.sdc
HRX_INPUTS := $(TECH_FILES) constraints/laurel_hrx_flow.sdc constraints/laurel_hrx.sdc \
	$(PARTITION_LEF) $(PARTITION_SLOW_LIB)

$(eval $(call layout_stages,$(CORR_DIR),laurel_corr,$(CORR_INPUTS)))
$(eval $(call layout_stages,$(HRX_DIR),laurel_hrx,$(HRX_INPUTS)))
.PRECIOUS: $(CORR_DIR)/%.odb $(HRX_DIR)/%.odb $(CORR_DIR)/%.stamp $(HRX_DIR)/%.stamp

# Partition views from its placed layout, one corner a session
PARTITION_VIEWS := $(PARTITION_LEF) $(foreach corner,$(CORNERS),$(PARTITION_DIR)/laurel_corr_$(corner).lib)

$(PARTITION_DIR)/views.stamp: $(CORR_DIR)/6_detail_place.odb FORCE
	@$(STAMP) $@ flow/abstract.tcl flow/settings.tcl $(CORR_DIR)/6_detail_place.odb $(CORR_INPUTS)

$(PARTITION_VIEWS) &: $(PARTITION_DIR)/views.stamp
	@for corner in $(CORNERS); do \
		echo "views: laurel_corr $$corner"; \
		LEVEL=laurel_corr BUILD_DIR=$(CORR_DIR) TECH_DIR=$(TECH_DIR) CORNER=$$corner \
		$(PNR_RUN) flow/abstract.tcl > $(CORR_DIR)/logs/abstract_$$corner.log 2>&1 \
			|| { tail -30 $(CORR_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

# A floorplan with one partition pin moved to the north edge must fail the check
BAD_DEF := $(CORR_DIR)/bad/6_detail_place_pin_moved.def

$(BAD_DEF): $(CORR_DIR)/6_detail_place.odb flow/move_pin.py
	@mkdir -p $(dir $@)
	@flow/move_pin.py $(CORR_DIR)/6_detail_place.def $@ bc_sample[0]

# Level targets
.PHONY: corr-synth corr-place corr-views corr-timing corr-check hrx-synth hrx-place hrx-timing hrx-check
corr-synth: $(CORR_DIR)/synth.v
corr-place: $(CORR_DIR)/6_detail_place.odb
corr-views: $(PARTITION_VIEWS)
corr-timing: $(CORR_DIR)/reports/timing.summary
corr-check: $(CORR_DIR)/check_floorplan.log
corr-pictures: $(CORR_DIR)/pictures.done
hrx-synth: $(HRX_DIR)/synth.v
hrx-place: $(HRX_DIR)/6_detail_place.odb
hrx-timing: $(HRX_DIR)/reports/timing.summary
hrx-check: $(HRX_DIR)/check_floorplan.log
hrx-pictures: $(HRX_DIR)/pictures.done

.PHONY: place timing check-floorplan check-floorplan-bad pictures
place: corr-place hrx-place
timing: corr-timing hrx-timing
check-floorplan: corr-check hrx-check
pictures: corr-pictures hrx-pictures

check-floorplan-bad: $(BAD_DEF)
	@if LEVEL=laurel_corr BUILD_DIR=$(CORR_DIR) TECH_DIR=$(TECH_DIR) CHECK_DEF=$(BAD_DEF) \
		$(CHECKER) flow/check_floorplan.tcl > $(CORR_DIR)/bad/check.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a moved pin"; exit 1; \
	fi
	@grep "FAIL" $(CORR_DIR)/bad/check.log
	@echo "check-floorplan-bad: the check failed the moved pin, as it must"

.PHONY: clean-layout
clean-layout:
	rm -rf $(CORR_DIR) $(HRX_DIR) $(TECH_DIR)

# ---------------------------------------------------------------------------
# RTL, testbench and sign-off
# ---------------------------------------------------------------------------

include model/model.mk
include tb/sim.mk


# ---------------------------------------------------------------------------
# Help
# ---------------------------------------------------------------------------

.PHONY: help
help:
	@echo "Layout targets:"
	@echo "  tech                 technology set-up from the PDK into $(TECH_DIR)"
	@echo "  corr-synth corr-place corr-views corr-timing corr-check corr-pictures"
	@echo "  hrx-synth hrx-place hrx-timing hrx-check hrx-pictures"
	@echo "  place timing check-floorplan pictures   both levels"
	@echo "  check-floorplan-bad  shows that the check fails a moved pin"
	@echo "  clean-layout"
