# post-route ECO: hold, slew, load and setup repaired on the routed database, then routed again
rdc_chan.eco_sources :=
rdc_top.eco_sources := flow/top_common.tcl
# The stage ends in a full detailed route and runs on the router's threads at both levels; at
# the top's 4 a round took 90 minutes (T05).
rdc_chan.eco_threads = $(DRT_THREADS)
rdc_top.eco_threads = $(DRT_THREADS)

define flow_eco

$(FLOW_BUILD)/$(1)/eco.sum: flow_force
	$$(call flow_stamp,flow/eco.tcl flow/common.tcl $$($(1).eco_sources) flow/$(1)/cts.tcl flow/$(1)/route.tcl $$($(1).func_sdc) $$($(1).sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/eco.odb: $(FLOW_BUILD)/$(1)/eco.sum $(FLOW_BUILD)/$(1)/route.odb $$($(1).views)
	LEVEL=$(1) LEVEL_DIR=$$(@D) SDC_FILE=$$($(1).func_sdc) FLOW_THREADS=$$($(1).eco_threads) ECO_STAGE=eco \
	  openroad -no_init -no_splash -threads $$($(1).eco_threads) -exit -log $$(@D)/eco.log flow/eco.tcl
	touch $$@

# A stage with nothing to repair copies its input, and Tcl's file copy keeps the input's date
# to the whole second, which falls before the input's own: touch gives the output the stage's
# end, or the next make would run the stage again and everything after it.

# the second round, on the first one's routed database, where that one left violations
$(FLOW_BUILD)/$(1)/eco2.sum: flow_force
	$$(call flow_stamp,flow/eco.tcl flow/common.tcl $$($(1).eco_sources) flow/$(1)/cts.tcl flow/$(1)/route.tcl $$($(1).func_sdc) $$($(1).sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/eco2.odb: $(FLOW_BUILD)/$(1)/eco2.sum $(FLOW_BUILD)/$(1)/eco.odb $$($(1).views)
	LEVEL=$(1) LEVEL_DIR=$$(@D) SDC_FILE=$$($(1).func_sdc) FLOW_THREADS=$$($(1).eco_threads) ECO_STAGE=eco2 \
	  openroad -no_init -no_splash -threads $$($(1).eco_threads) -exit -log $$(@D)/eco2.log flow/eco.tcl
	touch $$@

.PHONY: eco-$(1)
eco-$(1): $(FLOW_BUILD)/$(1)/eco2.odb

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_eco,$(level))))
