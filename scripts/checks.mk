# landing checks and the project's own scripts

CHECK_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: test check-floorplan check-floorplan-top check-floorplan-damaged

test:
	bash scripts/ci_tests.sh

# placed partition and floorplanned top against the plan's floorplan and scan targets
check-floorplan: build/rdc_chan/gpl.odb
	LEVEL=rdc_chan ODB=$< $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: build/rdc_top/floorplan.odb
	LEVEL=rdc_top ODB=$< $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# the same check must fail on a copy with a pin on the wrong edge and a scan enable cut off
check-floorplan-damaged: build/rdc_chan/gpl.odb
	@mkdir -p build/ci
	ODB=$< OUT=build/ci/damaged.odb $(CHECK_OPENROAD) tests/cases/damage_floorplan.tcl
	if LEVEL=rdc_chan ODB=build/ci/damaged.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > build/ci/damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged database"; exit 1; fi
	grep -q "FAIL  pin_sides" build/ci/damaged.log
	grep -q "FAIL  scan_enable" build/ci/damaged.log
	@echo "floorplan check failed on the damaged database, as it must"

# share of clk_core flops behind a regional gate, at least 85%
.PHONY: check-gated-share check-gated-share-damaged
check-gated-share: build/rdc_top/place.odb build/rdc_chan/place.odb
	bash scripts/gated_share.sh build/rdc_top/place.odb build/rdc_chan/place.odb

# given the partition in place of the top, no flop is behind a regional gate and the share falls to 80%
check-gated-share-damaged: build/rdc_chan/place.odb
	@mkdir -p build/ci
	if bash scripts/gated_share.sh build/rdc_chan/place.odb build/rdc_chan/place.odb > build/ci/gated_damaged.log 2>&1; then \
	  echo "gated share passed a design without regional gates"; exit 1; fi
	grep -q "FAIL: under the target" build/ci/gated_damaged.log
	@echo "gated share check failed on the damaged input, as it must"

# every level to GDS, the sign-off command and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# CI's top checks on views of the placed partition, which are then taken as up to date
CI_VIEWS_KEPT := $(foreach view,$(rdc_top.views),-o $(view))
.PHONY: ci-views ci-floorplan-top ci-gated-share
ci-views: build/rdc_chan/place.odb
	@mkdir -p build/rdc_chan/views
	for corner in lef ss tt ff; do \
	  LEVEL=rdc_chan LEVEL_DIR=build/rdc_chan CORNER=$$corner SDC_FILE=$(rdc_chan.func_sdc) \
	    $(CHECK_OPENROAD) -threads $(FLOW_THREADS) flow/ci_views.tcl || exit 1; \
	done

ci-floorplan-top: ci-views
	$(MAKE) $(CI_VIEWS_KEPT) check-floorplan-top

ci-gated-share: ci-views
	$(MAKE) $(CI_VIEWS_KEPT) check-gated-share
