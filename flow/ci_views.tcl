source flow/common.tcl
set views $out/views
set corner $::env(CORNER)

# CI builds the partition only to placement, so the top's floorplan check reads views of the
# placed partition under the routed views' names. Outline and pins are the same at both stages.
if {$corner eq "lef"} {
  read_db $out/place.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}
read_libraries [string toupper $corner]
read_db $out/place.odb
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
# before the tree the clocks are ideal and the mean arrival is 0
source flow/views_arrival.tcl
write_register_arrival $views/${level}_${corner}_arrival.tcl $corner [get_ports {clk_core clk_ch}] 15 {15}
