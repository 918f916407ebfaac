# layout targets that sign-off does not measure: clock insertion and skew, SLVT share,
# utilization, partition channels and port buffers

LAYOUT_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
LAYOUT_OUT := build/layout_checks
LAYOUT_CORNERS := SS TT FF
LAYOUT_MODES := func shift

# The routed database and sign-off's extraction by default. Before that, for example:
#   make check-clock-tree-rdc_chan DB=build/rdc_chan/grt.odb \
#     SPEF_SS=build/rdc_chan/grt_ss.spef SPEF_TT=build/rdc_chan/grt_ss.spef SPEF_FF=build/rdc_chan/grt_ff.spef
# DB_rdc_top and DB_rdc_chan name one level's database, and SPEF=placement estimates the wires.
layout_db = $(or $(DB_$(1)),$(DB),build/$(1)/final.odb)
layout_spef = $(or $(SPEF),$(SPEF_$(2)),build/signoff/$(1)/parasitics/$(2).spef)
# The top's partition sinks are timed flat, by the flat timing sessions over both sign-off
# netlists (make flat-timing). For a flow stage's database (DB, DB_rdc_top or SPEF given) the top
# adds the partition's own insertion, from the partition's last run of its check, to the arrival
# at the partition's pin instead; PARTITION_FLAT= asks for that sum on the routed top too.
PARTITION_REPORTS ?= $(LAYOUT_OUT)/rdc_chan
PARTITION_FLAT ?= $(if $(or $(DB),$(DB_rdc_top),$(SPEF)),,build/flat_timing/signoff_signoff/flat)

LAYOUT_LEVELS := rdc_chan rdc_top

.PHONY: $(foreach check,clock-tree vt-share layout,$(addprefix check-$(check)-,$(LAYOUT_LEVELS)))

# one session for each corner and mode; every session runs, and the target fails after them when
# one failed or ended without its count line
$(addprefix check-clock-tree-,$(LAYOUT_LEVELS)): check-clock-tree-%:
	@mkdir -p $(LAYOUT_OUT)/$*
	@rm -f $(LAYOUT_OUT)/$*/clock_tree_*.rpt $(LAYOUT_OUT)/$*/clock_slew_*.rpt
	@failed=0; \
	for corner in $(LAYOUT_CORNERS); do \
	  case $$corner in \
	    SS) spef=$(call layout_spef,$*,SS) ;; \
	    TT) spef=$(call layout_spef,$*,TT) ;; \
	    FF) spef=$(call layout_spef,$*,FF) ;; \
	  esac; \
	  for mode in $(LAYOUT_MODES); do \
	    log=$(LAYOUT_OUT)/$*/clock_tree_$${corner}_$$mode.log; \
	    LEVEL=$* LEVEL_DIR=build/$* ODB=$(call layout_db,$*) CORNER=$$corner MODE=$$mode SPEF=$$spef \
	      OUT=$(LAYOUT_OUT)/$* PARTITION_REPORTS=$(PARTITION_REPORTS) PARTITION_FLAT=$(PARTITION_FLAT) \
	      $(LAYOUT_OPENROAD) scripts/clock_tree_check.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(pass|FAIL|note) ' $$log | sed "s/^/$$corner $$mode  /"; \
	    if ! grep -qE '^[0-9]+ checks, [0-9]+ failed' $$log; then \
	      echo "$$corner $$mode  FAIL  session: ended without a result, see $$log"; failed=$$((failed + 1)); \
	    elif [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "clock trees of $* on $(call layout_db,$*): $(words $(LAYOUT_CORNERS)) corners, $(words $(LAYOUT_MODES)) modes, $$failed sessions failed"; \
	[ $$failed -eq 0 ]

$(addprefix check-vt-share-,$(LAYOUT_LEVELS)): check-vt-share-%:
	ODB=$(call layout_db,$*) $(LAYOUT_OPENROAD) scripts/vt_share.tcl

$(addprefix check-layout-,$(LAYOUT_LEVELS)): check-layout-%:
	LEVEL=$* ODB=$(call layout_db,$*) $(LAYOUT_OPENROAD) scripts/layout_targets.tcl

# Each check must fail on a damaged copy of the partition or the top, with its own FAIL line.
.PHONY: check-clock-tree-damaged check-vt-share-damaged check-layout-damaged

# The partition's clk_core tree with delay cells in place of its buffers is late and spread.
check-clock-tree-damaged:
	@mkdir -p $(LAYOUT_OUT)/damaged
	DAMAGE=clock_buffers ODB=$(call layout_db,rdc_chan) OUT=$(LAYOUT_OUT)/damaged/clock_tree.odb \
	  $(LAYOUT_OPENROAD) tests/cases/damage_layout.tcl
	if LEVEL=rdc_chan LEVEL_DIR=build/rdc_chan ODB=$(LAYOUT_OUT)/damaged/clock_tree.odb CORNER=SS MODE=func \
	  SPEF=$(call layout_spef,rdc_chan,SS) OUT=$(LAYOUT_OUT)/damaged \
	  $(LAYOUT_OPENROAD) scripts/clock_tree_check.tcl > $(LAYOUT_OUT)/damaged/clock_tree.log 2>&1; then \
	  echo "clock tree check passed a damaged tree"; exit 1; fi
	grep -q "^FAIL  insertion clk_core" $(LAYOUT_OUT)/damaged/clock_tree.log
	grep -q "^FAIL  skew clk_core" $(LAYOUT_OUT)/damaged/clock_tree.log
	@echo "clock tree check failed on the damaged tree, as it must"

# The top's check on flat figures whose third partition's clk_core registers come 100 ps later
# fails on insertion; one without any flat figures fails on reading them.
.PHONY: check-clock-tree-top-damaged
check-clock-tree-top-damaged:
	@rm -rf $(LAYOUT_OUT)/damaged/top_flat
	@mkdir -p $(LAYOUT_OUT)/damaged/top_flat/late/func/SS $(LAYOUT_OUT)/damaged/top_flat/none
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "u_chan2" && $$2 == "clk_core" { $$7 = sprintf("%.1f", $$7 + 100) } { print }' \
	  $(PARTITION_FLAT)/func/SS/insertion.tsv > $(LAYOUT_OUT)/damaged/top_flat/late/func/SS/insertion.tsv
	cmp -s $(PARTITION_FLAT)/func/SS/insertion.tsv $(LAYOUT_OUT)/damaged/top_flat/late/func/SS/insertion.tsv && \
	  { echo "the damage changed nothing"; exit 1; } || true
	@for case in late none; do \
	  if LEVEL=rdc_top LEVEL_DIR=build/rdc_top ODB=$(call layout_db,rdc_top) CORNER=SS MODE=func \
	    SPEF=$(call layout_spef,rdc_top,SS) OUT=$(LAYOUT_OUT)/damaged/top_flat/$$case \
	    PARTITION_FLAT=$(LAYOUT_OUT)/damaged/top_flat/$$case \
	    $(LAYOUT_OPENROAD) scripts/clock_tree_check.tcl > $(LAYOUT_OUT)/damaged/top_flat/$$case.log 2>&1; then \
	    echo "the top's clock tree check passed damaged flat figures ($$case)"; exit 1; fi; \
	done
	grep -q "^FAIL  insertion clk_core" $(LAYOUT_OUT)/damaged/top_flat/late.log
	grep -q "^FAIL  partition_insertion" $(LAYOUT_OUT)/damaged/top_flat/none.log
	@echo "the top's clock tree check failed on both damaged flat figures, as it must"

# every cell of the partition that has an SLVT twin takes it
check-vt-share-damaged:
	@mkdir -p $(LAYOUT_OUT)/damaged
	DAMAGE=slvt ODB=$(call layout_db,rdc_chan) OUT=$(LAYOUT_OUT)/damaged/slvt.odb $(LAYOUT_OPENROAD) tests/cases/damage_layout.tcl
	if ODB=$(LAYOUT_OUT)/damaged/slvt.odb $(LAYOUT_OPENROAD) scripts/vt_share.tcl > $(LAYOUT_OUT)/damaged/vt_share.log 2>&1; then \
	  echo "SLVT share check passed a database of SLVT cells"; exit 1; fi
	grep -q "^FAIL  slvt_share" $(LAYOUT_OUT)/damaged/vt_share.log
	@echo "SLVT share check failed on the damaged database, as it must"

# the top with its second partition moved 20 um east, into the next channel
check-layout-damaged:
	@mkdir -p $(LAYOUT_OUT)/damaged
	DAMAGE=partition_shift ODB=$(call layout_db,rdc_top) OUT=$(LAYOUT_OUT)/damaged/layout.odb $(LAYOUT_OPENROAD) tests/cases/damage_layout.tcl
	if LEVEL=rdc_top ODB=$(LAYOUT_OUT)/damaged/layout.odb $(LAYOUT_OPENROAD) scripts/layout_targets.tcl > $(LAYOUT_OUT)/damaged/layout.log 2>&1; then \
	  echo "layout check passed a top with a partition moved"; exit 1; fi
	grep -q "^FAIL  channels" $(LAYOUT_OUT)/damaged/layout.log
	@echo "layout check failed on the damaged top, as it must"
