# own simulations: control outputs after reset, and scan shift through every chain

SIM_DIR := build/sim
SIM_CELLS := $(SIM_DIR)/cells.v
SIM_TT_LIBS := $(filter %_TT_nldm_211120.lib %_TT_nldm_220122.lib,$(FLOW_LIBS))
RESET_X_DIR := $(SIM_DIR)/reset_x
SCAN_SIM ?= verilator

.PHONY: sim-cells sim-reset-x sim-reset-x-synth sim-reset-x-damaged
.PHONY: sim-scan-rdc_chan sim-scan-rdc_chan-damaged sim-scan-rdc_top sim-scan-rdc_top-damaged

sim-cells: $(SIM_CELLS)

$(SIM_CELLS): scripts/sim_cells.py $(SIM_TT_LIBS)
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py --out $@

sim_design_files = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/$(1).json)

# reset_x_build NAME, TESTBENCH, SOURCES
# Icarus reports that an always_comb reading a part select is sensitive to the whole vector,
# which costs time only, so those lines are counted and left out of the log.
define reset_x_build
	@mkdir -p $(RESET_X_DIR)
	iverilog -g2012 -o $(RESET_X_DIR)/$(1).vvp -s $(basename $(notdir $(2))) $(2) $(3) $(SIM_CELLS) \
	  > $(RESET_X_DIR)/$(1).build.log 2>&1 || { grep -v "sorry: constant selects" $(RESET_X_DIR)/$(1).build.log; exit 1; }
	@echo "$(1): $$(grep -c 'sorry: constant selects' $(RESET_X_DIR)/$(1).build.log) sensitivity notes from Icarus"
	@! grep -v "sorry: constant selects" $(RESET_X_DIR)/$(1).build.log | grep .
endef

# reset_x_run NAME, LOG, PLUSARGS
define reset_x_run
	timeout 300 vvp -n $(RESET_X_DIR)/$(1).vvp $(3) > $(RESET_X_DIR)/$(2).log 2>&1 || true
	@grep -h "unknown before\|^forcing\|^X on\|unknown samples\|^note\|^RESET-X" $(RESET_X_DIR)/$(2).log
endef

SIM_MACROS := macros/fakeram7_64x256.sv macros/fakeregfile_128x64.sv

# four-state run of both levels from an unknown start, every reset at the specification's minimum
sim-reset-x: $(SIM_CELLS)
	$(call reset_x_build,rdc_chan,tb/reset_x_chan_tb.sv,$(call sim_design_files,rdc_chan))
	$(call reset_x_build,rdc_top,tb/reset_x_tb.sv,$(call sim_design_files,rdc_top) $(SIM_MACROS))
	$(call reset_x_run,rdc_chan,rdc_chan)
	$(call reset_x_run,rdc_top,rdc_top)
	@grep -q "^RESET-X PASS rdc_chan" $(RESET_X_DIR)/rdc_chan.log
	@grep -q "^RESET-X PASS rdc_top" $(RESET_X_DIR)/rdc_top.log

# The same runs on the synthesized netlists, where a gate passes X on where an if in the RTL
# would pick a branch. The netlists are taken as they are and never rebuilt from here.
sim-reset-x-synth: $(SIM_CELLS)
	@test -f build/rdc_chan/synth.v && test -f build/rdc_top/synth.v || { echo "RESET-X FAIL: no synthesized netlist"; exit 1; }
	$(call reset_x_build,rdc_chan_synth,tb/reset_x_chan_tb.sv,build/rdc_chan/synth.v)
	$(call reset_x_build,rdc_top_synth,tb/reset_x_tb.sv,build/rdc_top/synth.v build/rdc_chan/synth.v $(SIM_MACROS))
	$(call reset_x_run,rdc_chan_synth,rdc_chan_synth)
	$(call reset_x_run,rdc_top_synth,rdc_top_synth)
	@grep -q "^RESET-X PASS rdc_chan" $(RESET_X_DIR)/rdc_chan_synth.log
	@grep -q "^RESET-X PASS rdc_top" $(RESET_X_DIR)/rdc_top_synth.log

# the RTL run must fail when an unknown value is forced onto ch2_cmd_valid (port 6) after reset
sim-reset-x-damaged: $(SIM_CELLS)
	$(call reset_x_build,rdc_top_damaged,tb/reset_x_tb.sv,$(call sim_design_files,rdc_top) $(SIM_MACROS))
	$(call reset_x_run,rdc_top_damaged,rdc_top_damaged,+force_x=6)
	@grep -q "^RESET-X FAIL rdc_top: [0-9]* unknown samples on 1 ports" $(RESET_X_DIR)/rdc_top_damaged.log
	@grep -q "^X on ch2_cmd_valid" $(RESET_X_DIR)/rdc_top_damaged.log
	@echo "reset check failed on the forced X of ch2_cmd_valid, as it must"

# scan shift of the routed netlists; NETLIST and BLOCK_NETLIST take a database or a Verilog netlist
sim-scan-rdc_chan sim-scan-rdc_chan-damaged: NETLIST ?= build/rdc_chan/final.odb
sim-scan-rdc_chan sim-scan-rdc_chan-damaged: SCAN_REPORT ?= build/rdc_chan/scan_chains_cts.rpt
sim-scan-rdc_top sim-scan-rdc_top-damaged: NETLIST ?= build/rdc_top/final.odb
sim-scan-rdc_top sim-scan-rdc_top-damaged: BLOCK_NETLIST ?= build/rdc_chan/final.odb
sim-scan-rdc_top sim-scan-rdc_top-damaged: SCAN_REPORT ?= $(lastword $(wildcard build/rdc_top/scan_chains.rpt build/rdc_top/scan_chains_cts.rpt))
sim-scan-rdc_top sim-scan-rdc_top-damaged: SCAN_BLOCK_REPORT ?= build/rdc_chan/scan_chains_cts.rpt

sim-scan-rdc_chan: $(SIM_CELLS)
	SCAN_SIM=$(SCAN_SIM) SCAN_REPORT=$(SCAN_REPORT) bash scripts/scan_shift.sh rdc_chan $(NETLIST) - $(SIM_DIR)/rdc_chan/scan

sim-scan-rdc_top: $(SIM_CELLS)
	SCAN_SIM=$(SCAN_SIM) SCAN_REPORT=$(SCAN_REPORT) SCAN_BLOCK_REPORT=$(SCAN_BLOCK_REPORT) \
	  bash scripts/scan_shift.sh rdc_top $(NETLIST) $(BLOCK_NETLIST) $(SIM_DIR)/rdc_top/scan

# two scan flops of different chains get each other's SI and a third flop's SI is cut,
# so exactly those three chains must fail
sim-scan-rdc_chan-damaged: $(SIM_CELLS)
	SCAN_SIM=$(SCAN_SIM) SCAN_REPORT=$(SCAN_REPORT) bash scripts/scan_shift.sh rdc_chan $(NETLIST) - $(SIM_DIR)/rdc_chan/scan_damaged damaged

sim-scan-rdc_top-damaged: $(SIM_CELLS)
	SCAN_SIM=$(SCAN_SIM) SCAN_REPORT=$(SCAN_REPORT) SCAN_BLOCK_REPORT=$(SCAN_BLOCK_REPORT) \
	  bash scripts/scan_shift.sh rdc_top $(NETLIST) $(BLOCK_NETLIST) $(SIM_DIR)/rdc_top/scan_damaged damaged

# latency bound of the fill path, watched inside the top by tb/rdc_monitors.sv over every bench run
MONITOR_DIR := $(SIM_DIR)/monitors
MONITOR_FILES = $(call sim_design_files,rdc_top) $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" designs/rdc_top.json)
MONITOR_RUNS = $(shell python3 -c "import json; [print(' '.join(p) if isinstance(p, list) else p) for p in json.load(open('designs/rdc_top.json'))['bench']['plusargs']]" | tr ' ' ',')

.PHONY: sim-monitors sim-monitors-damaged

$(MONITOR_DIR)/bench: $(SIM_CELLS) tb/rdc_monitors.sv $(MONITOR_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  --timescale 1ns/1ps --top-module rdc_tb -Mdir $(@D) -o bench $(SIM_CELLS) $(SIM_MACROS) $(MONITOR_FILES) \
	  tb/rdc_monitors.sv > $(@D)/build.log 2>&1

sim-monitors: $(MONITOR_DIR)/bench
	@for run in $(MONITOR_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  $(MONITOR_DIR)/bench $$args +period_ns=1 > $(MONITOR_DIR)/$$run.log 2>&1; \
	  grep -q '^BENCH PASS' $(MONITOR_DIR)/$$run.log || { echo "$$run failed"; exit 1; }; \
	  grep '^latency bound: [0-9n]' $(MONITOR_DIR)/$$run.log | sed "s/^/$$run: /"; \
	done

# a bound of 6 cycles must fail, since every line leaves in its seventh
sim-monitors-damaged: $(MONITOR_DIR)/bench
	$(MONITOR_DIR)/bench +test=wake +latency_bound=6 +period_ns=1 > $(MONITOR_DIR)/damaged.log 2>&1 || true
	grep -q '^BENCH FAIL' $(MONITOR_DIR)/damaged.log
	grep -q 'transferred 7 cycles after fill_valid' $(MONITOR_DIR)/damaged.log

# the bench's timeout window must fail on a partition whose timeouts strike one tick late, from a
# copy of rdc_chan_track under build/ with its age compare moved; rtl/ is not changed
TIMEOUT_DAMAGED_DIR := $(SIM_DIR)/timeout_damaged
TIMEOUT_DAMAGED_FILES = $(patsubst rtl/rdc_chan_track.sv,$(TIMEOUT_DAMAGED_DIR)/rdc_chan_track.sv,$(MONITOR_FILES))

.PHONY: sim-timeout-damaged

sim-timeout-damaged: $(SIM_CELLS) $(MONITOR_FILES)
	@mkdir -p $(TIMEOUT_DAMAGED_DIR)
	sed 's/(age\[i\] >= timeout)/(age[i] > timeout)/' rtl/rdc_chan_track.sv > $(TIMEOUT_DAMAGED_DIR)/rdc_chan_track.sv
	@grep -q '(age\[i\] > timeout)' $(TIMEOUT_DAMAGED_DIR)/rdc_chan_track.sv || { echo "age compare not moved in the copy"; exit 1; }
	verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  --timescale 1ns/1ps --top-module rdc_tb -Mdir $(TIMEOUT_DAMAGED_DIR) -o bench $(SIM_CELLS) $(SIM_MACROS) \
	  $(TIMEOUT_DAMAGED_FILES) > $(TIMEOUT_DAMAGED_DIR)/build.log 2>&1
	timeout 300 $(TIMEOUT_DAMAGED_DIR)/bench +test=timeout +period_ns=1 > $(TIMEOUT_DAMAGED_DIR)/timeout.log 2>&1 || true
	grep -q '^BENCH FAIL' $(TIMEOUT_DAMAGED_DIR)/timeout.log
	grep -q 'good, expected poisoned' $(TIMEOUT_DAMAGED_DIR)/timeout.log
	@echo "test=timeout failed on timeouts one tick late, as it must"

# tag turnaround in test=workload_110, seen by the monitors
# OUTSTANDING=N builds the partition from a copy under build/ with that default, and rtl/ is not changed
TURNAROUND_DIR = $(SIM_DIR)/turnaround_$(OUTSTANDING)
TURNAROUND_FILES = $(patsubst rtl/rdc_chan.sv,$(TURNAROUND_DIR)/rdc_chan.sv,$(MONITOR_FILES)) $(TURNAROUND_DIR)/rdc_monitors.sv

.PHONY: sim-turnaround

sim-turnaround: OUTSTANDING ?= 48
sim-turnaround: $(SIM_CELLS) tb/rdc_monitors.sv $(MONITOR_FILES)
	@mkdir -p $(TURNAROUND_DIR)
	sed 's/^\(  parameter int OUTSTANDING = \)48$$/\1$(OUTSTANDING)/' rtl/rdc_chan.sv > $(TURNAROUND_DIR)/rdc_chan.sv
	sed 's/^\(  parameter  int OUTSTANDING = \)48,$$/\1$(OUTSTANDING),/' tb/rdc_monitors.sv > $(TURNAROUND_DIR)/rdc_monitors.sv
	@grep -q '^  parameter int OUTSTANDING = $(OUTSTANDING)$$' $(TURNAROUND_DIR)/rdc_chan.sv || { echo "OUTSTANDING not set in the copy"; exit 1; }
	@grep -q '^  parameter  int OUTSTANDING = $(OUTSTANDING),$$' $(TURNAROUND_DIR)/rdc_monitors.sv || { echo "OUTSTANDING not set in the monitor"; exit 1; }
	verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  --timescale 1ns/1ps --top-module rdc_tb -Mdir $(TURNAROUND_DIR) -o bench $(SIM_CELLS) $(SIM_MACROS) \
	  $(TURNAROUND_FILES) > $(TURNAROUND_DIR)/build.log 2>&1
	timeout 300 $(TURNAROUND_DIR)/bench +test=workload_110 +period_ns=1 > $(TURNAROUND_DIR)/workload_110.log 2>&1 || true
	@grep -q '^BENCH PASS' $(TURNAROUND_DIR)/workload_110.log || { echo "workload_110 failed at OUTSTANDING $(OUTSTANDING)"; exit 1; }
	@echo "OUTSTANDING $(OUTSTANDING), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb || echo ' with local changes')"
	@grep -E '^(FIGURE read_gbps_110 |channel [0-3]: [0-9.]+ GB/s|channel [0-3]: tag reuse|tags of channel)' $(TURNAROUND_DIR)/workload_110.log
