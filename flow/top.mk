# rdc_top after placement: scan chains, clock tree, global and detailed route, GDS
TOP_DIR := $(FLOW_BUILD)/rdc_top
TOP_SDC := $(rdc_top.func_sdc)
TOP_RUN = LEVEL=rdc_top LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC)

# clock tree balance, one session a round
TOP_BALANCE_ROUNDS := 0 1 2 3

$(TOP_DIR)/scan.sum: flow_force
	$(call flow_stamp,flow/top_scan_stitch.tcl flow/top_scan_common.tcl flow/scan_common.tcl flow/common.tcl $(FLOW_COMMON))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.sum $(TOP_DIR)/place.odb
	$(TOP_RUN) $(OPENROAD) -log $(@D)/scan.log flow/top_scan_stitch.tcl

.PHONY: scan-rdc_top
scan-rdc_top: $(TOP_DIR)/scan.odb

$(TOP_DIR)/cts.sum: flow_force
	$(call flow_stamp,flow/top_cts.tcl flow/top_balance.tcl flow/top_branches.tcl flow/top_cts_repair.tcl flow/top_scan_reorder.tcl flow/top_scan_common.tcl flow/scan_common.tcl flow/top_common.tcl flow/timing_report.tcl flow/common.tcl flow/rdc_top/cts.tcl $(TOP_SDC) $(rdc_top.sdc_sources) $(FLOW_COMMON))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sum $(TOP_DIR)/scan.odb
	$(TOP_RUN) $(OPENROAD) -log $(@D)/cts_build.log flow/top_cts.tcl
	for round in $(TOP_BALANCE_ROUNDS); do \
	  $(TOP_RUN) BALANCE_ROUND=$$round $(OPENROAD) -log $(@D)/cts_balance_$$round.log flow/top_balance.tcl || exit 1; \
	done
	$(TOP_RUN) $(OPENROAD) -log $(@D)/cts.log flow/top_cts_repair.tcl

$(TOP_DIR)/grt.sum: flow_force
	$(call flow_stamp,flow/top_global_route.tcl flow/top_branches.tcl flow/top_common.tcl flow/timing_report.tcl flow/common.tcl flow/rdc_top/cts.tcl flow/rdc_top/route.tcl $(TOP_SDC) $(rdc_top.sdc_sources) $(FLOW_COMMON))

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.sum $(TOP_DIR)/cts.odb
	$(TOP_RUN) $(OPENROAD) -log $(@D)/grt.log flow/top_global_route.tcl

# setup and hold by corner, one corner a session
$(TOP_DIR)/%_ss.rpt: $(TOP_DIR)/%.odb flow/corner_report.tcl
	$(TOP_RUN) STAGE=$* CORNER=ss $(OPENROAD) -log $(@D)/$*_ss.log flow/corner_report.tcl

$(TOP_DIR)/%_ff.rpt: $(TOP_DIR)/%.odb flow/corner_report.tcl
	$(TOP_RUN) STAGE=$* CORNER=ff $(OPENROAD) -log $(@D)/$*_ff.log flow/corner_report.tcl

.PHONY: cts-rdc_top grt-rdc_top
cts-rdc_top: $(TOP_DIR)/cts.odb $(TOP_DIR)/cts_ss.rpt $(TOP_DIR)/cts_ff.rpt
grt-rdc_top: $(TOP_DIR)/grt.odb $(TOP_DIR)/grt_ss.rpt $(TOP_DIR)/grt_ff.rpt

# detailed route, final database, GDS and picture
TOP_LEFS = $(FLOW_LEFS) $(abspath $(filter %.lef,$(rdc_top.views)))
TOP_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(FLOW_BUILD)/rdc_chan/final.gds
# the platform ships no layout for either SRAM
TOP_GDS_EMPTY := fakeram7_64x256|fakeregfile_128x64

$(TOP_DIR)/route.sum: flow_force
	$(call flow_stamp,flow/detail_route.tcl flow/common.tcl flow/rdc_top/route.tcl $(FLOW_COMMON))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum $(TOP_DIR)/grt.odb
	$(TOP_RUN) $(OPENROAD) -log $(@D)/route.log flow/detail_route.tcl

# The third ECO stage, the top's alone: flow/eco.tcl as in the second stage, on the second
# stage's database, with the top's targeted fixes ahead of its repair. It works in a folder of its
# own, since the ECO script names its outputs by stage.
$(TOP_DIR)/eco3.sum: flow_force
	$(call flow_stamp,flow/top_eco3.tcl flow/eco.tcl flow/common.tcl flow/top_common.tcl flow/rdc_top/cts.tcl flow/rdc_top/route.tcl $(TOP_SDC) $(rdc_top.sdc_sources) $(FLOW_COMMON))

$(TOP_DIR)/eco3.odb: $(TOP_DIR)/eco3.sum $(TOP_DIR)/eco2.odb $(rdc_top.views)
	mkdir -p $(@D)/eco3
	LEVEL=rdc_top LEVEL_DIR=$(@D)/eco3 SDC_FILE=$(TOP_SDC) FLOW_THREADS=$(rdc_top.eco_threads) ECO_STAGE=eco2 \
	  ECO_INPUT=$(@D)/eco2.odb openroad -no_init -no_splash -threads $(rdc_top.eco_threads) -exit \
	  -log $(@D)/eco3.log flow/top_eco3.tcl
	cp $(@D)/eco3/eco2.spef $(@D)/eco3.spef
	cp $(@D)/eco3/eco2.odb $@

.PHONY: eco3-rdc_top
eco3-rdc_top: $(TOP_DIR)/eco3.odb

# The fourth ECO stage gives clock cells their SLVT twins (flow/top_eco4.tcl). It moves no cell
# and changes no wire, so the third stage's extraction stands.
$(TOP_DIR)/eco4.sum: flow_force
	$(call flow_stamp,flow/top_eco4.tcl flow/common.tcl flow/top_common.tcl flow/timing_report.tcl $(TOP_SDC) $(rdc_top.sdc_sources) $(FLOW_COMMON))

$(TOP_DIR)/eco4.odb: $(TOP_DIR)/eco4.sum $(TOP_DIR)/eco3.odb $(rdc_top.views)
	$(TOP_RUN) $(OPENROAD) -log $(@D)/eco4.log flow/top_eco4.tcl

.PHONY: eco4-rdc_top
eco4-rdc_top: $(TOP_DIR)/eco4.odb

$(TOP_DIR)/final.sum: flow_force
	$(call flow_stamp,flow/final.tcl flow/common.tcl $(FLOW_COMMON),eco4)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sum $(TOP_DIR)/eco4.odb
	$(TOP_RUN) FINAL_SOURCE=eco4 $(OPENROAD) -log $(@D)/final.log flow/final.tcl

# supply nets of the routed top
$(TOP_DIR)/final_grid.rpt: $(TOP_DIR)/final.odb flow/top_grid.tcl
	$(TOP_RUN) $(OPENROAD) -log $(@D)/final_grid.log flow/top_grid.tcl

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(FLOW_BUILD)/rdc_chan/final.gds flow/gds.py
	klayout -zz -rd design=rdc_top -rd def_file=$(@D)/final.def -rd lefs="$(TOP_LEFS)" \
	  -rd gds_files="$(TOP_GDS)" -rd allow_empty='$(TOP_GDS_EMPTY)' \
	  -rd platform_lyt=$(FLOW_PLATFORM)/KLayout/asap7.lyt -rd out_file=$(@D)/final_tmp.gds -r flow/gds.py > $(@D)/gds.log 2>&1
	mv $(@D)/final_tmp.gds $@

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/image.py
	klayout -zz -rd design=$(@D)/final.def -rd image=$@ -rd lefs="$(TOP_LEFS)" -r flow/image.py

# the same check must fail on a copy whose V6 arrays stand at the LEF's spacing
$(TOP_DIR)/grid_damaged/final_grid.rpt: $(TOP_DIR)/final.odb flow/top_grid.tcl tests/cases/top_grid_damage.tcl
	@mkdir -p $(@D)
	SOURCE_ODB=$< DAMAGED_ODB=$(@D)/final.odb $(OPENROAD) -log $(@D)/damage.log tests/cases/top_grid_damage.tcl
	if LEVEL=rdc_top LEVEL_DIR=$(@D) $(OPENROAD) -log $(@D)/final_grid.log flow/top_grid.tcl; then \
	  echo "grid check passed a damaged database"; exit 1; fi
	grep -q "cut spacing V6: .* FAIL" $@
	@echo "grid check failed on the damaged database, as it must"

.PHONY: route-rdc_top final-rdc_top grid-rdc_top grid-damaged-rdc_top
route-rdc_top: $(TOP_DIR)/route.odb $(TOP_DIR)/route_ss.rpt $(TOP_DIR)/route_ff.rpt
final-rdc_top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
grid-rdc_top: $(TOP_DIR)/final_grid.rpt
grid-damaged-rdc_top: $(TOP_DIR)/grid_damaged/final_grid.rpt
