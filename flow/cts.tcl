source flow/common.tcl
source flow/timing_report.tcl

read_repair_libraries
read_db $out/scan.odb
source flow/$level/cts.tcl
if {[info exists gate_split_region]} {
  source flow/gate_split.tcl
}
read_constraints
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
  -sink_clustering_enable -repair_clock_nets {*}$cts_options
estimate_parasitics -placement
detailed_placement
stage_done cts_tree
