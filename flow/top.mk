# rdc_top after placement: scan chains, clock tree, global and detailed route, GDS
TOP_DIR := $(FLOW_BUILD)/rdc_top
TOP_SDC := $(rdc_top.func_sdc)
TOP_RUN = LEVEL=rdc_top LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC)

$(TOP_DIR)/scan.sum: flow_force
	$(call flow_stamp,flow/top_scan_stitch.tcl flow/top_scan_common.tcl flow/scan_common.tcl flow/common.tcl $(FLOW_COMMON))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.sum $(TOP_DIR)/place.odb
	$(TOP_RUN) $(OPENROAD) -log $(@D)/scan.log flow/top_scan_stitch.tcl

.PHONY: scan-rdc_top
scan-rdc_top: $(TOP_DIR)/scan.odb
