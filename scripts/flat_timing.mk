# flat timing over both levels

FLAT_DIR = build/flat_timing/$(FLAT_TOP_STAGE)_$(FLAT_CHAN_STAGE)
FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
FLAT_PARTITIONS := u_chan0 u_chan1 u_chan2 u_chan3
FLAT_STA := sta -no_init -no_splash -threads 1 -exit
FLAT_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
FLAT_SCRIPT := scripts/flat_timing.tcl

# Each level is read from its sign-off run by default. Before that run exists a level can be read
# from a flow stage instead, e.g. FLAT_CHAN_STAGE=grt FLAT_TOP_STAGE=place.
FLAT_CHAN_STAGE ?= signoff
FLAT_TOP_STAGE ?= signoff

ifeq ($(FLAT_CHAN_STAGE),signoff)
FLAT_CHAN_NETLIST := build/signoff/rdc_chan/layout/final.v
flat_chan_spef = build/signoff/rdc_chan/parasitics/$(1).spef
else
FLAT_CHAN_NETLIST := $(FLAT_DIR)/inputs/rdc_chan.v
# ASAP7 has one set of extraction rules, so the flow's slow and fast files are equal and the
# slow one serves the typical corner.
flat_chan_spef = build/rdc_chan/$(FLAT_CHAN_STAGE)_$(if $(filter FF,$(1)),ff,ss).spef
endif

ifeq ($(FLAT_TOP_STAGE),signoff)
FLAT_TOP_NETLIST := build/signoff/rdc_top/layout/final.v
flat_top_spef = build/signoff/rdc_top/parasitics/$(1).spef
FLAT_TOP_TREE := 1
else
FLAT_TOP_NETLIST := $(FLAT_DIR)/inputs/rdc_top.v
# placement estimate with the level's clock wire layer, one for every corner
flat_top_spef = $(FLAT_DIR)/inputs/rdc_top.spef
FLAT_TOP_TREE := $(if $(filter floorplan gpl place scan,$(FLAT_TOP_STAGE)),0,1)
endif

flat_view_lib = build/rdc_chan/views/rdc_chan_$(if $(filter SS,$(1)),ss,$(if $(filter TT,$(1)),tt,ff)).lib
flat_chan_spefs = $(foreach instance,$(FLAT_PARTITIONS),$(instance) $(call flat_chan_spef,$(1)))

# The levels' files are read as they stand and never rebuilt from here, so every session runs
# again each time and a missing file fails the session that reads it.
.PHONY: flat_force
flat_force:

# netlists and the top's estimate from flow databases
$(FLAT_DIR)/inputs/rdc_chan.v: flat_force
	@mkdir -p $(@D)
	FLAT_STEP=export FLAT_OUT=$(@D) FLAT_ODB=build/rdc_chan/$(FLAT_CHAN_STAGE).odb FLAT_NETLIST=$@ \
	  $(FLAT_OPENROAD) -log $(@D)/rdc_chan_export.log $(FLAT_SCRIPT)

$(FLAT_DIR)/inputs/rdc_top.v $(FLAT_DIR)/inputs/rdc_top.spef &: flat_force
	@mkdir -p $(@D)
	FLAT_STEP=export FLAT_LEVEL=rdc_top FLAT_OUT=$(@D) FLAT_ODB=build/rdc_top/$(FLAT_TOP_STAGE).odb FLAT_NETLIST=$(FLAT_DIR)/inputs/rdc_top.v \
	  FLAT_SPEF=$(FLAT_DIR)/inputs/rdc_top.spef FLAT_VIEW_LIB=$(call flat_view_lib,SS) \
	  $(FLAT_OPENROAD) -log $(@D)/rdc_top_export.log $(FLAT_SCRIPT)

# step, mode, corner, output, partition netlist, partition parasitics by instance
flat_run = FLAT_STEP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(3)) \
  FLAT_CHAN_NETLIST=$(5) FLAT_CHAN_SPEFS="$(6)" FLAT_VIEW_LIB=$(call flat_view_lib,$(3)) \
  $(FLAT_STA) $(FLAT_SCRIPT) > $(4)/sta.log 2>&1

# One session a step, mode and corner. A session that fails still leaves its result, so that
# every session runs and the report collects them all; one that ends without a result fails.
define flat_session
$(FLAT_DIR)/$(1)/$(2)/$(3)/result: flat_force $(filter $(FLAT_DIR)/%,$(FLAT_TOP_NETLIST) $(call flat_top_spef,$(3)) \
    $(if $(filter flat,$(1)),$(FLAT_CHAN_NETLIST)))
	@mkdir -p $$(@D)
	@rm -f $$@
	-$(call flat_run,$(1),$(2),$(3),$$(@D),$(FLAT_CHAN_NETLIST),$(call flat_chan_spefs,$(3)))
	@test -s $$@ || printf 'FAIL\nsession ended without a result (sta.log)\n' > $$@
	@echo "$(1) $(2) $(3): `head -1 $$@`"
endef

$(foreach step,flat views,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(eval $(call flat_session,$(step),$(mode),$(corner))))))

FLAT_RESULTS := $(foreach step,flat views,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(FLAT_DIR)/$(step)/$(mode)/$(corner)/result)))

FLAT_INPUTS = top $(FLAT_TOP_STAGE): $(FLAT_TOP_NETLIST) $(call flat_top_spef,SS) \
  ($(if $(filter 1,$(FLAT_TOP_TREE)),clocks propagated,top clocks ideal and partition trees timed from their pins)); \
  partition $(FLAT_CHAN_STAGE): $(FLAT_CHAN_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call flat_chan_spef,$(corner)))

.PHONY: flat-timing flat-timing-sessions flat-timing-damaged

flat-timing-sessions: $(FLAT_RESULTS)

# at most four single-threaded sessions at a time, whatever -j the caller gave
flat-timing:
	$(MAKE) --no-print-directory -j4 flat-timing-sessions
	FLAT_STEP=collate FLAT_OUT=$(FLAT_DIR) FLAT_INPUTS="$(FLAT_INPUTS)" tclsh $(FLAT_SCRIPT)

# The script must fail on a top whose third partition instance has no parasitics, and on a
# partition netlist without the partition's module, each at the slow corner in func.
FLAT_DAMAGED := $(FLAT_DIR)/damaged
flat-timing-damaged: $(filter $(FLAT_DIR)/%,$(FLAT_TOP_NETLIST) $(call flat_top_spef,SS) $(FLAT_CHAN_NETLIST))
	@rm -rf $(FLAT_DAMAGED)
	@mkdir -p $(FLAT_DAMAGED)/spef $(FLAT_DAMAGED)/netlist
	sed 's/^module rdc_chan /module rdc_chan_removed /' $(FLAT_CHAN_NETLIST) > $(FLAT_DAMAGED)/netlist/rdc_chan.v
	-$(call flat_run,flat,func,SS,$(FLAT_DAMAGED)/spef,$(FLAT_CHAN_NETLIST),$(foreach instance,$(filter-out u_chan2,$(FLAT_PARTITIONS)),$(instance) $(call flat_chan_spef,SS))) & \
	$(call flat_run,flat,func,SS,$(FLAT_DAMAGED)/netlist,$(FLAT_DAMAGED)/netlist/rdc_chan.v,$(call flat_chan_spefs,SS)) & \
	wait
	grep -qx FAIL $(FLAT_DAMAGED)/spef/result
	grep -q "u_chan2 has no parasitics given" $(FLAT_DAMAGED)/spef/result
	grep -q "loaded nets have no parasitics" $(FLAT_DAMAGED)/spef/result
	grep -qx FAIL $(FLAT_DAMAGED)/netlist/result
	grep -q "u_chan0 is not linked to the partition's netlist" $(FLAT_DAMAGED)/netlist/result
	@echo "flat timing failed on both damaged inputs, as it must"
