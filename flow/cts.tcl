source flow/common.tcl
source flow/timing_report.tcl

# Both corners in one session, so that hold is repaired at the fast one as well. Setup and
# hold are reported from one corner a session afterwards.
define_corners ss ff
foreach corner {ss ff} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/scan.odb
read_constraints
source flow/$level/cts.tcl
set_wire_rc -clock -layer $cts_wire_layer

# The stitched chain ends run long to their port buffers, and scan_en reaches every flop.
# scan_en is held by case analysis in this mode, so repair_design sees no slew on it until
# the case is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# tree for every clock; inferred clock gates stay in place as tree nodes
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement
write_db $out/cts_tree.odb

# port budgets move with the tree, so the constraints are read again with clocks propagated
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $repair_setup_margin

# The platform bars the HB delay cells with the other fractional drives. Hold repair may use
# them, since one replaces a string of BUFx2 on a QN to SI hop.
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
stage_done cts
