source flow/common.tcl
source flow/timing_report.tcl
source flow/top_common.tcl

# The chains are reordered before the timer builds its graph, since it loses track of
# reconnected and removed cells.
read_top_repair_libraries
read_db $out/cts_tree.odb
source flow/top_scan_reorder.tcl

# The trunk's cells were held on their sites through the tree's rounds, some of them over taps, so
# the legalizer may now move them the few sites to a free one.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# port budgets move with the tree, so the constraints are read with clocks propagated
set ::clock_tree_built 1
read_constraints
count_channel_ports_from_partitions
source flow/$level/cts.tcl
set_wire_rc -clock -layer $cts_wire_layer

# chain ends buffered again
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal

# Hold repair may also pick the HB delay cells, which the platform bars with the other
# fractional drives.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
check_setup -verbose > $out/cts_check_setup.rpt
report_design_area
report_cell_mix $out/cts_cells.rpt
source flow/top_branches.tcl
report_branches $out/cts_branches.rpt
stage_done cts
