# ECO 2 on the frozen top: spares connected on Metal1 to Metal4

ECO2_HRX_DIR := $(BUILD_ROOT)/eco2/hrx
eco2_layout_env = LEVEL=laurel_hrx BUILD_DIR=$(ECO2_HRX_DIR) TECH_DIR=$(TECH_DIR) PARTITION_DIR=$(PARTITION_DIR) \
	ECO_BASE_DIR=$(HRX_DIR)
ECO2_TYPICAL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Plan the connections on the frozen netlist
# Nets are found by register names and by their function on random register
# values, and the planned netlist is compared with the patched synthesis.
$(ECO2_HRX_DIR)/plan.stamp: $(HRX_DIR)/final.def $(HRX_DIR)/final.v $(BUILD_ROOT)/eco2/synth.v $(ECO2_BASE_CHECK) FORCE
	@mkdir -p $(ECO2_HRX_DIR)/logs
	@$(STAMP) $@ flow/eco2_plan.py $(HRX_DIR)/final.def $(HRX_DIR)/final.v $(BUILD_ROOT)/eco2/synth.v

$(ECO2_HRX_DIR)/eco2_plan.tcl: $(ECO2_HRX_DIR)/plan.stamp
	@echo "eco2: planning the connections"
	@$(PYTHON_EXE) flow/eco2_plan.py --base $(HRX_DIR)/final.v --def $(HRX_DIR)/final.def \
		--patched $(BUILD_ROOT)/eco2/synth.v --liberty $(ECO2_TYPICAL_LIB) --out $@ \
		> $(ECO2_HRX_DIR)/logs/plan.log 2>&1 || { cat $(ECO2_HRX_DIR)/logs/plan.log; rm -f $@; exit 1; }
	@grep "^eco2_plan:" $(ECO2_HRX_DIR)/logs/plan.log | tail -3

# Connect the spares and cut the changed loads
$(ECO2_HRX_DIR)/edit.stamp: $(ECO2_HRX_DIR)/eco2_plan.tcl $(HRX_DIR)/final.odb FORCE
	@$(STAMP) $@ flow/eco2.tcl flow/settings.tcl $(ECO2_HRX_DIR)/eco2_plan.tcl $(HRX_DIR)/final.odb $(HRX_INPUTS)

$(ECO2_HRX_DIR)/eco2_edit.def: $(ECO2_HRX_DIR)/edit.stamp
	@echo "layout: laurel_hrx ECO 2 connections"
	@$(eco2_layout_env) $(PNR_RUN) flow/eco2.tcl > $(ECO2_HRX_DIR)/logs/eco2.log 2>&1 \
		|| { tail -30 $(ECO2_HRX_DIR)/logs/eco2.log; exit 1; }
	@grep "^eco2:.*used" $(ECO2_HRX_DIR)/logs/eco2.log

# Hold every other net and route the changed ones
$(ECO2_HRX_DIR)/eco2_hold.def: $(ECO2_HRX_DIR)/eco2_edit.def flow/eco2_hold.py
	@$(PYTHON_EXE) flow/eco2_hold.py hold --def $< --nets $(ECO2_HRX_DIR)/eco2_nets.txt --lef $(TECH_LEF) \
		--boxes $(ECO2_HRX_DIR)/eco2_boxes.txt --freed $(ECO2_HRX_DIR)/eco2_freed.txt --out $@

$(ECO2_HRX_DIR)/eco2_routed_nets.def: $(ECO2_HRX_DIR)/eco2_hold.def flow/eco2_route.tcl
	@echo "layout: laurel_hrx ECO 2 route"
	@$(eco2_layout_env) $(PNR_RUN) flow/eco2_route.tcl > $(ECO2_HRX_DIR)/logs/eco2_route.log 2>&1 \
		|| { tail -30 $(ECO2_HRX_DIR)/logs/eco2_route.log; exit 1; }
	@grep "^eco2_route:" $(ECO2_HRX_DIR)/logs/eco2_route.log

$(ECO2_HRX_DIR)/eco2_routed.def: $(ECO2_HRX_DIR)/eco2_routed_nets.def $(ECO2_HRX_DIR)/eco2_edit.def flow/eco2_hold.py
	@$(PYTHON_EXE) flow/eco2_hold.py splice --def $(ECO2_HRX_DIR)/eco2_edit.def --nets $(ECO2_HRX_DIR)/eco2_nets.txt \
		--freed $(ECO2_HRX_DIR)/eco2_freed.txt --routed $< --out $@

# Check and write the final views
$(ECO2_HRX_DIR)/final.def $(ECO2_HRX_DIR)/final.odb $(ECO2_HRX_DIR)/final.v $(ECO2_HRX_DIR)/final_pg.v \
		$(ECO2_HRX_DIR)/final.spef &: $(ECO2_HRX_DIR)/eco2_routed.def flow/eco2_finish.tcl
	@echo "layout: laurel_hrx ECO 2 finish"
	@$(eco2_layout_env) $(PNR_RUN) flow/eco2_finish.tcl > $(ECO2_HRX_DIR)/logs/eco2_finish.log 2>&1 \
		|| { tail -30 $(ECO2_HRX_DIR)/logs/eco2_finish.log; exit 1; }
	@grep "^eco2_finish:\|_wns_" $(ECO2_HRX_DIR)/logs/eco2_finish.log

$(ECO2_HRX_DIR)/final_gds.stamp: $(ECO2_HRX_DIR)/final.def $(HRX_MERGE_LEF) $(HRX_MERGE_GDS) FORCE
	@$(STAMP) $@ flow/gds_merge.py $(ECO2_HRX_DIR)/final.def $(LAYER_MAP) $(HRX_MERGE_LEF) $(HRX_MERGE_GDS)

$(ECO2_HRX_DIR)/final.gds: $(ECO2_HRX_DIR)/final_gds.stamp
	@echo "gds: laurel_hrx ECO 2"
	@$(KLAYOUT) -r flow/gds_merge.py -rd def=$(ECO2_HRX_DIR)/final.def -rd out=$@ -rd map=$(LAYER_MAP) \
		-rd lefs="$(HRX_MERGE_LEF)" -rd cells="$(HRX_MERGE_GDS)" > $(ECO2_HRX_DIR)/logs/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO2_HRX_DIR)/logs/gds_merge.log; exit 1; }
	@grep "gds_merge:" $(ECO2_HRX_DIR)/logs/gds_merge.log | tail -2

.PRECIOUS: $(ECO2_HRX_DIR)/final.%

.PHONY: eco2-layout eco2-gds eco2
eco2-layout: $(ECO2_HRX_DIR)/final.def
eco2-gds: $(ECO2_HRX_DIR)/final.gds
eco2: $(ECO2_HRX_DIR)/final.gds

# The plan's comparison must fail on a register that misses some headers
.PHONY: eco2-plan-bad
eco2-plan-bad: $(ECO2_HRX_DIR)/plan.stamp
	$(call expect_failure,eco2-plan-bad, \
		$(PYTHON_EXE) flow/eco2_plan.py --base $(HRX_DIR)/final.v --def $(HRX_DIR)/final.def \
		--patched $(BUILD_ROOT)/eco2/synth.v --liberty $(ECO2_TYPICAL_LIB) --out $(ECO2_HRX_DIR)/bad_plan.tcl --fault, \
		$(ECO2_HRX_DIR)/logs/plan_bad.log,differs from the patched synthesis)
