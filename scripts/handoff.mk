# hand-off package of both levels for the expander's top-level owner

HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
HANDOFF_LEVELS := rdc_chan rdc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit
HANDOFF_PY := python3 scripts/handoff.py

# The package takes each level's parasitics from its sign-off run, which extracted them from the
# same final database, so that its readback agrees with sign-off.
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_RUN ?=
HANDOFF_COMMIT = $(shell git rev-parse HEAD)
HANDOFF_NOTE = --package $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT)

# readback slack against sign-off's, which is rounded to 1 fs
HANDOFF_TOLERANCE := 0.5

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# With its clock gates' conditional arcs, the timer passes no edge through a gate whose enable is
# held at 1, which leaves the gated registers untimed in shift. Sign-off times them, so the
# package's sessions read the sequential libraries without those conditions.
HANDOFF_SEQ_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,L R SL, \
  $(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(HANDOFF_WORK)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

# The databases and sign-off parasitics are read as they stand and never rebuilt from here, so
# make handoff starts each package afresh. A level's final database and the one that its sign-off
# run read must be the same.
$(HANDOFF_WORK)/%/inputs.txt:
	@mkdir -p $(@D)
	@for file in $(FLOW_BUILD)/$*/final.odb $(FLOW_BUILD)/$*/final.def $(FLOW_BUILD)/$*/final.gds \
	  $(FLOW_BUILD)/$*/final.v $(HANDOFF_SIGNOFF)/$*/layout/final.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$*/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "$$file is missing"; exit 1; }; \
	done
	@sha256sum $(FLOW_BUILD)/$*/final.odb $(HANDOFF_SIGNOFF)/$*/layout/final.odb > $@.tmp
	@test `cut -d' ' -f1 $@.tmp | uniq | wc -l` -eq 1 || \
	  { cat $@.tmp; echo "the sign-off run of $* read another database"; exit 1; }
	@mv $@.tmp $@

# constraints of one level, mode and corner, as the timer holds them after the project's SDC
define handoff_constraints
$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1)/inputs.txt $(HANDOFF_SEQ_LIBS) scripts/handoff.tcl \
    $(if $(filter rdc_top,$(1)),$(FLOW_BUILD)/rdc_chan/views/rdc_chan_$(call handoff_lower,$(3)).lib)
	HANDOFF_STEP=constraints HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SEQ_DIR=$(HANDOFF_WORK)/lib HANDOFF_BLOCK_LIB=$(FLOW_BUILD)/rdc_chan/views/rdc_chan_$(call handoff_lower,$(3)).lib \
	  HANDOFF_ODB=$(FLOW_BUILD)/$(1)/final.odb HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(3).spef \
	  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$$@ $(if $(filter rdc_top.func,$(1).$(2)),HANDOFF_ARRIVALS=$$(@D)/arrivals.$(3).tsv) \
	  $(HANDOFF_OPENROAD) scripts/handoff.tcl > $$(@D)/$(1).$(2).$(3).log 2>&1 || \
	  { tail -5 $$(@D)/$(1).$(2).$(3).log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# one SDC per level and mode, the corners' values chosen by rdc_corner
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1).$(2).$(corner).sdc) scripts/handoff.py
	$(HANDOFF_PY) constraints $(HANDOFF_NOTE) --origin constraints/$(1).$(2).sdc $(1)/$(1).$(2).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1).$(2).$(corner).sdc)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# layout, netlist and parasitics of each level
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/inputs.txt
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $(HANDOFF_WORK)/$(1)/inputs.txt scripts/handoff.py
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of $(1)" $(FLOW_BUILD)/$(1)/final.def $(1)/$(1).def

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/inputs.txt scripts/handoff.py
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of $(1)" $(FLOW_BUILD)/$(1)/final.v $(1)/$(1).v

$(HANDOFF_WORK)/$(1)/$(1).phys.v: $(HANDOFF_WORK)/$(1)/inputs.txt scripts/handoff.tcl
	HANDOFF_STEP=abstract HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(FLOW_BUILD)/$(1)/final.odb HANDOFF_NETLIST=$$@ \
	  $(if $(filter rdc_top,$(1)),HANDOFF_LEF=$(HANDOFF_WORK)/$(1)/$(1).lef) \
	  $(HANDOFF_OPENROAD) scripts/handoff.tcl > $$(@D)/abstract.log 2>&1 || { tail -5 $$(@D)/abstract.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).phys.v: $(HANDOFF_WORK)/$(1)/$(1).phys.v scripts/handoff.py
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of $(1)" $$< $(1)/$(1).phys.v

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

define handoff_spef
$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_lower,$(2)).spef: $(HANDOFF_WORK)/$(1)/inputs.txt scripts/handoff.py
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of $(1), corner $(2)" \
	  $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef $(1)/$(1)_$(call handoff_lower,$(2)).spef
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# the partition's abstract and timing views, as the flow wrote them for the top
$(HANDOFF_DIR)/rdc_chan/rdc_chan.lef: $(FLOW_BUILD)/rdc_chan/views/rdc_chan.lef scripts/handoff.py
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of rdc_chan" $< rdc_chan/rdc_chan.lef

$(HANDOFF_DIR)/rdc_chan/rdc_chan_%.lib: $(FLOW_BUILD)/rdc_chan/views/rdc_chan_%.lib scripts/handoff.py
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of rdc_chan, corner $*" $< rdc_chan/rdc_chan_$*.lib

# the top's abstract, and its timing views from the package's own constraints, one corner a session
$(HANDOFF_DIR)/rdc_top/rdc_top.lef: $(HANDOFF_WORK)/rdc_top/rdc_top.phys.v scripts/handoff.py
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of rdc_top" $(HANDOFF_WORK)/rdc_top/rdc_top.lef rdc_top/rdc_top.lef

define handoff_top_view
$(HANDOFF_WORK)/rdc_top/rdc_top_$(call handoff_lower,$(1)).lib: $(HANDOFF_DIR)/rdc_top/rdc_top.func.sdc \
    $(HANDOFF_DIR)/rdc_top/rdc_top_$(call handoff_lower,$(1)).spef $(HANDOFF_DIR)/rdc_chan/rdc_chan_$(call handoff_lower,$(1)).lib
	HANDOFF_STEP=views HANDOFF_LEVEL=rdc_top HANDOFF_CORNER=$(1) HANDOFF_SEQ_DIR=$(HANDOFF_WORK)/lib \
	  HANDOFF_BLOCK_LIB=$(HANDOFF_DIR)/rdc_chan/rdc_chan_$(call handoff_lower,$(1)).lib HANDOFF_ODB=$(FLOW_BUILD)/rdc_top/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/rdc_top/rdc_top_$(call handoff_lower,$(1)).spef HANDOFF_SDC=$(HANDOFF_DIR)/rdc_top/rdc_top.func.sdc \
	  HANDOFF_OUT=$$@ $(HANDOFF_OPENROAD) scripts/handoff.tcl > $$(@D)/views.$(1).log 2>&1 || \
	  { tail -5 $$(@D)/views.$(1).log; exit 1; }

$(HANDOFF_DIR)/rdc_top/rdc_top_$(call handoff_lower,$(1)).lib: $(HANDOFF_WORK)/rdc_top/rdc_top_$(call handoff_lower,$(1)).lib
	$(HANDOFF_PY) copy $(HANDOFF_NOTE) --origin "the final database of rdc_top, corner $(1)" $$< rdc_top/rdc_top_$(call handoff_lower,$(1)).lib
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# port budgets of the top against its views, counted from its registers' mean clock arrival
$(HANDOFF_DIR)/rdc_top/rdc_top.budgets.sdc: $(HANDOFF_DIR)/rdc_top/rdc_top.func.sdc scripts/handoff.py
	$(HANDOFF_PY) budgets $(HANDOFF_NOTE) --origin "the package's rdc_top.func.sdc" --func $< rdc_top/rdc_top.budgets.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rdc_top/arrivals.$(corner).tsv)

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
  .gds .def .v .phys.v .lef $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) \
  $(foreach corner,ss tt ff,_$(corner).spef _$(corner).lib))) $(HANDOFF_DIR)/rdc_top/rdc_top.budgets.sdc

# every file with its checksum, the commit and the run
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff.py
	$(HANDOFF_PY) manifest $(HANDOFF_NOTE) --origin "the package"

# readback of each level, mode and corner in a fresh timer session; the top's ports in func also
# give the owner's check its reference
HANDOFF_READBACK = $(HANDOFF_WORK)/readback
handoff_check = HANDOFF_STEP=$(1) HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(3) HANDOFF_SEQ_DIR=$(HANDOFF_WORK)/lib

define handoff_readback
$(HANDOFF_READBACK)/$(1)/$(2)/$(3).result: $(HANDOFF_DIR)/manifest.txt scripts/handoff_check.tcl
	@mkdir -p $$(@D)
	-$(call handoff_check,timing,$(1),$(3)) HANDOFF_MODE=$(2) HANDOFF_PACKAGE=$(HANDOFF_DIR) HANDOFF_OUT=$$@ \
	  $(if $(filter rdc_top.func,$(1).$(2)),HANDOFF_PORTS=$$(@D)/$(3).ports.tsv) \
	  $(HANDOFF_STA) scripts/handoff_check.tcl > $$(@D)/$(3).log 2>&1
	@test -s $$@ || printf 'FAIL\nsession ended without a result ($$(@D)/$(3).log)\n' > $$@
	@echo "$(1) $(2) $(3): `head -1 $$@`"
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_readback,$(level),$(mode),$(corner))))))

HANDOFF_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/$(level)/$(mode)/$(corner).result)))

# the owner's reading of one package at one corner: checksums, then the top's views under a
# netlist of the owner's, timed against the port budgets
handoff_owner = $(HANDOFF_PY) verify $(1) > $(2).log 2>&1 && \
  $(HANDOFF_PY) shell --module rdc_top $(1)/rdc_top/rdc_top.v $(dir $(2))rdc_top_owner.v && \
  $(call handoff_check,owner,rdc_top,$(3)) HANDOFF_PACKAGE=$(1) HANDOFF_OUT=$(2).result \
  HANDOFF_SHELL=$(dir $(2))rdc_top_owner.v HANDOFF_PORTS=$(HANDOFF_READBACK)/rdc_top/func/$(3).ports.tsv \
  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl >> $(2).log 2>&1

$(HANDOFF_WORK)/owner/%.result: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_READBACK)/rdc_top/func/%.result scripts/handoff_check.tcl
	@mkdir -p $(@D)
	@rm -f $@
	-$(call handoff_owner,$(HANDOFF_DIR),$(@D)/$*,$*)
	@test -s $@ || { printf 'FAIL\n'; grep -E '^FAIL' $(@D)/$*.log; } > $@
	@echo "owner $*: `head -1 $@`"

HANDOFF_OWNER := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/owner/$(corner).result)

.PHONY: handoff handoff-package handoff-check handoff-damaged

handoff-package: $(HANDOFF_DIR)/manifest.txt

handoff-check: $(HANDOFF_RESULTS) $(HANDOFF_OWNER)
	$(HANDOFF_PY) report --signoff $(HANDOFF_SIGNOFF) --tolerance $(HANDOFF_TOLERANCE) \
	  --out $(HANDOFF_WORK)/readback.rpt $(HANDOFF_RESULTS)
	@for result in $(HANDOFF_OWNER); do grep -qx PASS $$result || { cat $$result; exit 1; }; done
	@echo "owner's reading passed at $(HANDOFF_CORNERS)"

# three single-threaded sessions at a time, whatever -j the caller gave
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "name the run whose databases these are: make handoff HANDOFF_RUN=..."; exit 1; }
	rm -rf $(HANDOFF_DIR) $(foreach name,$(HANDOFF_LEVELS) readback owner damaged,$(HANDOFF_WORK)/$(name))
	$(MAKE) --no-print-directory -j3 handoff-package
	$(MAKE) --no-print-directory -j3 handoff-check

# The owner's reading must fail on a copy whose file no longer matches the manifest, on one
# whose timing view asks 300 ps more setup at every input, and on one whose abstract lacks a pin.
# The copies share the package's files by hard links, and each damaged file is written anew.
HANDOFF_DAMAGED = $(HANDOFF_WORK)/damaged
handoff-damaged:
	@test -s $(HANDOFF_READBACK)/rdc_top/func/SS.ports.tsv || { echo "build and read the package first: make handoff"; exit 1; }
	rm -rf $(HANDOFF_DAMAGED)
	for damage in checksum setup pin; do mkdir -p $(HANDOFF_DAMAGED)/$$damage; \
	  cp -al $(HANDOFF_DIR) $(HANDOFF_DAMAGED)/$$damage/package || exit 1; done
	$(HANDOFF_PY) damage checksum $(HANDOFF_DAMAGED)/checksum/package
	$(HANDOFF_PY) damage setup $(HANDOFF_DAMAGED)/setup/package
	$(HANDOFF_PY) damage pin $(HANDOFF_DAMAGED)/pin/package
	for damage in checksum setup pin; do \
	  if $(call handoff_owner,$(HANDOFF_DAMAGED)/$$damage/package,$(HANDOFF_DAMAGED)/$$damage/SS,SS); then \
	    echo "the owner's reading passed the $$damage damage"; exit 1; fi; \
	done
	grep -q "^FAIL  rdc_top/rdc_top.def does not match its checksum" $(HANDOFF_DAMAGED)/checksum/SS.log
	grep -q "^FAIL  setup of .* misses its budget" $(HANDOFF_DAMAGED)/setup/SS.log
	grep -q "^FAIL  setup of req_valid is not timed through the views" $(HANDOFF_DAMAGED)/pin/SS.log
	@echo "the owner's reading failed on all three damaged packages, as it must"
