# ECO 1: status counts per report, on the released top

ECO1_DIR := $(BUILD_ROOT)/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl tb model tests/cases

# Patched copy of the RTL, model and testbench
# The frozen sources are copied, the patch set applied, and the test cases
# written again by the patched model.
$(ECO1_DIR)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) eco/eco1.mk $$(find $(ECO1_COPIED) -type f | sort)

$(ECO1_DIR)/source.done: $(ECO1_DIR)/source.stamp
	@echo "eco1: copying $(ECO1_COPIED) and applying $(notdir $(ECO1_PATCHES))"
	@rm -rf $(addprefix $(ECO1_DIR)/,rtl tb model tests)
	@mkdir -p $(ECO1_DIR)/tests $(ECO1_DIR)/logs
	@cp -r rtl tb model $(ECO1_DIR)/
	@cp -r tests/cases $(ECO1_DIR)/tests/
	@for patch in $(ECO1_PATCHES); do \
		patch -p1 -s -d $(ECO1_DIR) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco1: writing the test cases from the patched model"
	@cd $(ECO1_DIR) && $(MODEL_PYTHON) -m model.gen_cases > logs/cases.log 2>&1 \
		|| { tail -20 logs/cases.log; exit 1; }
	@grep "^cases:" $(ECO1_DIR)/logs/cases.log
	@touch $@

.PHONY: eco1-source
eco1-source: $(ECO1_DIR)/source.done

# Synthesis of the patched RTL
# Sign-off proves the ECO's netlist equal to this one, and the ECO layout
# script takes nothing from it.
$(ECO1_DIR)/files.f: designs/laurel_hrx_eco1.json $(ECO1_DIR)/source.done
	@flow/file_list.py $< $@
	@touch $@

$(ECO1_DIR)/synth.stamp: $(ECO1_DIR)/files.f $(TECH_FILES) $(PARTITION_SLOW_LIB) FORCE
	@$(STAMP) $@ $(ECO1_DIR)/files.f $$(grep -v '^+' $(ECO1_DIR)/files.f) $(SYNTH_SCRIPT) tools/tools.mk \
		$(wildcard constraints/laurel_hrx*.sdc) $(TECH_DIR)/dont_use.txt $(PARTITION_SLOW_LIB)

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.stamp
	@echo "synthesis: laurel_hrx with ECO 1"
	$(call run_synthesis,laurel_hrx,$(ECO1_DIR),$(HRX_LIBS),laurel_corr,core_rst_n stream_rst_n,constraints/laurel_hrx_flow.sdc)

.PHONY: eco1-synth
eco1-synth: $(ECO1_DIR)/synth.v

# ECO on the routed top before fill
# The start is the timing ECO's output of the frozen flow, and the finishing
# stage then fills, checks and writes the views in the ECO's own folder.
ECO1_HRX_DIR := $(ECO1_DIR)/hrx
ECO1_START := $(HRX_DIR)/10_eco.odb
eco1_layout_env = LEVEL=laurel_hrx BUILD_DIR=$(ECO1_HRX_DIR) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR)

$(ECO1_HRX_DIR)/10_eco.stamp: $(ECO1_START) FORCE
	@$(STAMP) $@ flow/eco1.tcl flow/settings.tcl $(ECO1_START) $(HRX_INPUTS)

$(ECO1_HRX_DIR)/10_eco.odb: $(ECO1_HRX_DIR)/10_eco.stamp
	@echo "layout: laurel_hrx ECO 1"
	@mkdir -p $(ECO1_HRX_DIR)/logs
	@$(eco1_layout_env) ECO_START=$(ECO1_START) $(PNR_RUN) flow/eco1.tcl > $(ECO1_HRX_DIR)/logs/10_eco.log 2>&1 \
		|| { tail -30 $(ECO1_HRX_DIR)/logs/10_eco.log; exit 1; }
	@grep "^eco1:" $(ECO1_HRX_DIR)/logs/10_eco.log

$(ECO1_HRX_DIR)/11_finish.stamp: $(ECO1_HRX_DIR)/10_eco.odb FORCE
	@$(STAMP) $@ flow/finish.tcl flow/settings.tcl $(ECO1_HRX_DIR)/10_eco.odb $(HRX_INPUTS)

$(ECO1_HRX_DIR)/11_finish.odb: $(ECO1_HRX_DIR)/11_finish.stamp
	@echo "layout: laurel_hrx ECO 1 finish"
	@$(eco1_layout_env) $(PNR_RUN) flow/finish.tcl > $(ECO1_HRX_DIR)/logs/11_finish.log 2>&1 \
		|| { tail -30 $(ECO1_HRX_DIR)/logs/11_finish.log; exit 1; }

$(ECO1_HRX_DIR)/final.def $(ECO1_HRX_DIR)/final.odb $(ECO1_HRX_DIR)/final.v $(ECO1_HRX_DIR)/final_pg.v \
		$(ECO1_HRX_DIR)/final.spef &: $(ECO1_HRX_DIR)/11_finish.odb
	@test -f $@

$(ECO1_HRX_DIR)/final_gds.stamp: $(ECO1_HRX_DIR)/final.def $(HRX_MERGE_LEF) $(HRX_MERGE_GDS) FORCE
	@$(STAMP) $@ flow/gds_merge.py $(ECO1_HRX_DIR)/final.def $(LAYER_MAP) $(HRX_MERGE_LEF) $(HRX_MERGE_GDS)

$(ECO1_HRX_DIR)/final.gds: $(ECO1_HRX_DIR)/final_gds.stamp
	@echo "gds: laurel_hrx ECO 1"
	@$(KLAYOUT) -r flow/gds_merge.py -rd def=$(ECO1_HRX_DIR)/final.def -rd out=$@ -rd map=$(LAYER_MAP) \
		-rd lefs="$(HRX_MERGE_LEF)" -rd cells="$(HRX_MERGE_GDS)" > $(ECO1_HRX_DIR)/logs/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO1_HRX_DIR)/logs/gds_merge.log; exit 1; }
	@grep "gds_merge:" $(ECO1_HRX_DIR)/logs/gds_merge.log | tail -2

.PRECIOUS: $(ECO1_HRX_DIR)/%.odb $(ECO1_HRX_DIR)/%.stamp $(ECO1_HRX_DIR)/final.%

.PHONY: eco1-layout eco1-gds eco1
eco1-layout: $(ECO1_HRX_DIR)/10_eco.odb
eco1-gds: $(ECO1_HRX_DIR)/final.gds
eco1: $(ECO1_DIR)/synth.v $(ECO1_HRX_DIR)/final.gds

# Picture of the ECO's cells and changed nets on the top, and of their area
ECO1_PICTURE_AREA := 2350 750 3250 1150

$(ECO1_HRX_DIR)/eco1_cells.png: $(ECO1_HRX_DIR)/10_eco.odb flow/eco1_picture.tcl
	@$(eco1_layout_env) PICTURE_DEF=$(ECO1_HRX_DIR)/10_eco.def PICTURE_NETS=$(ECO1_HRX_DIR)/reports/eco1_nets.txt \
		PICTURE_OUT=$@ PICTURE_AREA="$(ECO1_PICTURE_AREA)" $(CHECKER) flow/eco1_picture.tcl \
		> $(ECO1_HRX_DIR)/logs/picture.log 2>&1 || { tail -10 $(ECO1_HRX_DIR)/logs/picture.log; exit 1; }
	@convert $(ECO1_HRX_DIR)/eco1_cells_die.png $(ECO1_HRX_DIR)/eco1_cells_area.png -resize 600x -append -colors 256 $@
	@grep "^picture:" $(ECO1_HRX_DIR)/logs/picture.log

.PHONY: eco1-picture
eco1-picture: $(ECO1_HRX_DIR)/eco1_cells.png
