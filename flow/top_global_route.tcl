source flow/common.tcl
source flow/timing_report.tcl
source flow/top_common.tcl

read_top_repair_libraries
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
count_channel_ports_from_partitions
source flow/$level/cts.tcl
source flow/$level/route.tcl

# The tree's non-default rules stop the maze router with a heap underflow (GRT-0183) on gated
# clock nets, so the clock nets route at default width and spacing, as in the partition.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Overflow is reported and judged here rather than stopping the stage.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -congestion_report_file $out/grt_congestion.rpt -congestion_iterations $route_iterations \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routes' own layers, then the moved cells routed again
# Routed wires push slews on the chain links past what placement's estimate showed, so slew and
# load are repaired here too, with scan_en free as at the tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
if {$route_hold_repair} {
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_delay_cells
}
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/grt_congestion_repair.rpt

# Each corner's report session reads these parasitics (grt_ss.spef, grt_ff.spef).
estimate_parasitics -global_routing -spef_file $out/grt.spef
report_worst_slack -max
report_worst_slack -min
report_design_area
report_cell_mix $out/grt_cells.rpt
source flow/top_branches.tcl
report_branches $out/grt_branches.rpt
stage_done grt
