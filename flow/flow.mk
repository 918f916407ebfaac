ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD flow scripts, whose platforms/asap7 holds the PDK)
endif

FLOW_BUILD := build
FLOW_LIB_DIR := $(FLOW_BUILD)/lib
FLOW_LEVELS := rdc_chan rdc_top
FLOW_THREADS := 4
FLOW_RTL = $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/platform.tcl
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
YOSYS := yosys -q

export FLOW_LIB_DIR FLOW_THREADS TMPDIR := /tmp

# constraints by level and mode; a trial may point FUNC_SDC at a scratch file under build/
rdc_chan.func_sdc := $(or $(FUNC_SDC),constraints/rdc_chan.func.sdc)
rdc_top.func_sdc := $(or $(FUNC_SDC),constraints/rdc_top.func.sdc)
# files that the constraints source: a stage's stamp hashes them with the SDC
rdc_chan.sdc_sources := constraints/rdc_common.tcl /opt/signoff/sdc.tcl
rdc_top.sdc_sources := constraints/rdc_common.tcl constraints/rdc_top_channels.tcl /opt/signoff/sdc.tcl

# the top reads the partition through its abstract
rdc_chan.views :=
rdc_top.views := $(FLOW_BUILD)/rdc_chan/views/rdc_chan.lef \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/rdc_chan/views/rdc_chan_$(corner).lib) \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/rdc_chan/views/rdc_chan_$(corner)_arrival.tcl)

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef

# decompressed cell libraries
FLOW_GZ_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))
FLOW_LIBS := $(foreach name,$(FLOW_GZ_LIBS),$(FLOW_LIB_DIR)/$(name).lib)

$(FLOW_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp && mv $@.tmp $@

# A stage reruns when the content of its inputs changes, not their dates: each stamp holds
# the hashes of the inputs and is rewritten only when they differ.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: flow_force
flow_force:

define flow_level

$(FLOW_BUILD)/$(1)/synth.sum: flow_force
	$$(call flow_stamp,$$(FLOW_RTL) flow/synth.tcl flow/$(1)/synth.tcl $(FLOW_COMMON),$$(SYNTH_PARAMS))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.sum $(FLOW_LIBS)
	LEVEL=$(1) LEVEL_DIR=$$(@D) RTL_FILES="$$(FLOW_RTL)" $$(YOSYS) -l $$(@D)/synth.log -c flow/synth.tcl
	@cat $$(@D)/synth_stat.txt

$(FLOW_BUILD)/$(1)/floorplan.sum: flow_force
	$$(call flow_stamp,flow/floorplan.tcl flow/scan_swap.tcl flow/common.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/pin_map.tcl) $(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.sum $(FLOW_BUILD)/$(1)/synth.v $($(1).views)
	LEVEL=$(1) LEVEL_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/$(1)/pdn.sum: flow_force
	$$(call flow_stamp,flow/pdn.tcl flow/common.tcl flow/$(1)/pdn.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/pdn.odb: $(FLOW_BUILD)/$(1)/pdn.sum $(FLOW_BUILD)/$(1)/floorplan.odb
	LEVEL=$(1) LEVEL_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/$(1)/gpl.sum: flow_force
	$$(call flow_stamp,flow/global_place.tcl flow/common.tcl flow/$(1)/place.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/pin_map.tcl) $$($(1).func_sdc) $$($(1).sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/gpl.odb: $(FLOW_BUILD)/$(1)/gpl.sum $(FLOW_BUILD)/$(1)/pdn.odb
	LEVEL=$(1) LEVEL_DIR=$$(@D) SDC_FILE=$$($(1).func_sdc) $$(OPENROAD) -log $$(@D)/gpl.log flow/global_place.tcl

$(FLOW_BUILD)/$(1)/place.sum: flow_force
	$$(call flow_stamp,flow/detail_place.tcl flow/common.tcl flow/$(1)/place.tcl $$($(1).func_sdc) $$($(1).sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/place.odb: $(FLOW_BUILD)/$(1)/place.sum $(FLOW_BUILD)/$(1)/gpl.odb
	LEVEL=$(1) LEVEL_DIR=$$(@D) SDC_FILE=$$($(1).func_sdc) $$(OPENROAD) -log $$(@D)/place.log flow/detail_place.tcl

$(FLOW_BUILD)/$(1)/place.png: $(FLOW_BUILD)/$(1)/place.odb flow/image.py
	klayout -zz -rd design=$$(@D)/place.def -rd image=$$@ -rd lefs="$$(FLOW_LEFS) $$(abspath $$(filter %.lef,$$($(1).views)))" -r flow/image.py

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) flow-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/pdn.odb
gpl-$(1): $(FLOW_BUILD)/$(1)/gpl.odb
place-$(1): $(FLOW_BUILD)/$(1)/place.odb $(FLOW_BUILD)/$(1)/place.png
flow-$(1): place-$(1)

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# partition views for the top, one corner a session
$(FLOW_BUILD)/rdc_chan/views.sum: flow_force
	$(call flow_stamp,flow/views.tcl flow/views_arrival.tcl flow/common.tcl $(rdc_chan.func_sdc) $(rdc_chan.sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/rdc_chan/views/rdc_chan.lef: $(FLOW_BUILD)/rdc_chan/views.sum $(FLOW_BUILD)/rdc_chan/final.odb
	@mkdir -p $(@D)
	LEVEL=rdc_chan LEVEL_DIR=$(FLOW_BUILD)/rdc_chan CORNER=lef SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/lef.log flow/views.tcl

# a corner's timing view and its registers' mean clock arrival, from one session
$(FLOW_BUILD)/rdc_chan/views/rdc_chan_%.lib $(FLOW_BUILD)/rdc_chan/views/rdc_chan_%_arrival.tcl: $(FLOW_BUILD)/rdc_chan/views.sum $(FLOW_BUILD)/rdc_chan/final.odb
	@mkdir -p $(@D)
	LEVEL=rdc_chan LEVEL_DIR=$(FLOW_BUILD)/rdc_chan CORNER=$* SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/$*.log flow/views.tcl

.PHONY: views-rdc_chan ci-place
views-rdc_chan: $(rdc_top.views)

# CI: rdc_chan through global placement, held to its constraints, macros and supplies
ci-place: $(FLOW_BUILD)/rdc_chan/gpl.odb
	LEVEL=rdc_chan LEVEL_DIR=$(FLOW_BUILD)/rdc_chan SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(FLOW_BUILD)/rdc_chan/ci_check.log flow/ci_check.tcl

.PHONY: flow-libs
flow-libs: $(FLOW_LIBS)

# rdc_chan after placement: scan chains, clock tree, global route
$(FLOW_BUILD)/rdc_chan/scan.sum: flow_force
	$(call flow_stamp,flow/scan_stitch.tcl flow/scan_common.tcl flow/common.tcl flow/rdc_chan/place.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/rdc_chan/scan.odb: $(FLOW_BUILD)/rdc_chan/scan.sum $(FLOW_BUILD)/rdc_chan/place.odb
	LEVEL=rdc_chan LEVEL_DIR=$(@D) $(OPENROAD) -log $(@D)/scan.log flow/scan_stitch.tcl

$(FLOW_BUILD)/rdc_chan/cts.sum: flow_force
	$(call flow_stamp,flow/cts.tcl flow/gate_split.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/scan_common.tcl flow/timing_report.tcl flow/common.tcl flow/rdc_chan/cts.tcl $(rdc_chan.func_sdc) $(rdc_chan.sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/rdc_chan/cts.odb: $(FLOW_BUILD)/rdc_chan/cts.sum $(FLOW_BUILD)/rdc_chan/scan.odb
	LEVEL=rdc_chan LEVEL_DIR=$(@D) SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/cts_tree.log flow/cts.tcl
	LEVEL=rdc_chan LEVEL_DIR=$(@D) SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/cts.log flow/cts_repair.tcl

$(FLOW_BUILD)/rdc_chan/grt.sum: flow_force
	$(call flow_stamp,flow/global_route.tcl flow/timing_report.tcl flow/common.tcl flow/rdc_chan/cts.tcl flow/rdc_chan/route.tcl $(rdc_chan.func_sdc) $(rdc_chan.sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/rdc_chan/grt.odb: $(FLOW_BUILD)/rdc_chan/grt.sum $(FLOW_BUILD)/rdc_chan/cts.odb
	LEVEL=rdc_chan LEVEL_DIR=$(@D) SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/grt.log flow/global_route.tcl

# setup and hold by corner, one corner a session
$(FLOW_BUILD)/rdc_chan/%_ss.rpt: $(FLOW_BUILD)/rdc_chan/%.odb flow/corner_report.tcl
	LEVEL=rdc_chan LEVEL_DIR=$(@D) STAGE=$* CORNER=ss SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/$*_ss.log flow/corner_report.tcl

$(FLOW_BUILD)/rdc_chan/%_ff.rpt: $(FLOW_BUILD)/rdc_chan/%.odb flow/corner_report.tcl
	LEVEL=rdc_chan LEVEL_DIR=$(@D) STAGE=$* CORNER=ff SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/$*_ff.log flow/corner_report.tcl

.PHONY: scan-rdc_chan cts-rdc_chan grt-rdc_chan
scan-rdc_chan: $(FLOW_BUILD)/rdc_chan/scan.odb
cts-rdc_chan: $(FLOW_BUILD)/rdc_chan/cts.odb $(FLOW_BUILD)/rdc_chan/cts_ss.rpt $(FLOW_BUILD)/rdc_chan/cts_ff.rpt
grt-rdc_chan: $(FLOW_BUILD)/rdc_chan/grt.odb $(FLOW_BUILD)/rdc_chan/grt_ss.rpt $(FLOW_BUILD)/rdc_chan/grt_ff.rpt

# detailed route, final database and GDS; the router runs on more threads, pinned as well
DRT_THREADS := 8
FLOW_GDS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

$(FLOW_BUILD)/rdc_chan/route.sum: flow_force
	$(call flow_stamp,flow/detail_route.tcl flow/common.tcl flow/rdc_chan/route.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/rdc_chan/route.odb: $(FLOW_BUILD)/rdc_chan/route.sum $(FLOW_BUILD)/rdc_chan/grt.odb
	LEVEL=rdc_chan LEVEL_DIR=$(@D) FLOW_THREADS=$(DRT_THREADS) openroad -no_init -no_splash -threads $(DRT_THREADS) -exit -log $(@D)/route.log flow/detail_route.tcl

# the clk_ch tree in SLVT, on the second ECO stage's database (flow/chan_clock_slvt.tcl); it moves
# no cell and changes no wire, so that stage's extraction stands
$(FLOW_BUILD)/rdc_chan/slvt.sum: flow_force
	$(call flow_stamp,flow/chan_clock_slvt.tcl flow/common.tcl $(rdc_chan.func_sdc) $(rdc_chan.sdc_sources) $(FLOW_COMMON))

$(FLOW_BUILD)/rdc_chan/slvt.odb: $(FLOW_BUILD)/rdc_chan/slvt.sum $(FLOW_BUILD)/rdc_chan/eco2.odb
	LEVEL=rdc_chan LEVEL_DIR=$(@D) SDC_FILE=$(rdc_chan.func_sdc) $(OPENROAD) -log $(@D)/slvt.log flow/chan_clock_slvt.tcl

$(FLOW_BUILD)/rdc_chan/final.sum: flow_force
	$(call flow_stamp,flow/final.tcl flow/common.tcl $(FLOW_COMMON),slvt)

$(FLOW_BUILD)/rdc_chan/final.odb: $(FLOW_BUILD)/rdc_chan/final.sum $(FLOW_BUILD)/rdc_chan/slvt.odb
	LEVEL=rdc_chan LEVEL_DIR=$(@D) FINAL_SOURCE=slvt $(OPENROAD) -log $(@D)/final.log flow/final.tcl

$(FLOW_BUILD)/rdc_chan/final.gds: $(FLOW_BUILD)/rdc_chan/final.odb flow/gds.py
	klayout -zz -rd design=rdc_chan -rd def_file=$(@D)/final.def -rd lefs="$(FLOW_LEFS)" \
	  -rd gds_files="$(FLOW_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd platform_lyt=$(FLOW_PLATFORM)/KLayout/asap7.lyt -rd out_file=$(@D)/final_tmp.gds -r flow/gds.py > $(@D)/gds.log 2>&1
	mv $(@D)/final_tmp.gds $@

$(FLOW_BUILD)/rdc_chan/final.png: $(FLOW_BUILD)/rdc_chan/final.odb flow/image.py
	klayout -zz -rd design=$(@D)/final.def -rd image=$@ -rd lefs="$(FLOW_LEFS)" -r flow/image.py

.PHONY: route-rdc_chan final-rdc_chan
route-rdc_chan: $(FLOW_BUILD)/rdc_chan/route.odb $(FLOW_BUILD)/rdc_chan/route_ss.rpt $(FLOW_BUILD)/rdc_chan/route_ff.rpt
final-rdc_chan: $(FLOW_BUILD)/rdc_chan/final.gds $(FLOW_BUILD)/rdc_chan/final.png views-rdc_chan
