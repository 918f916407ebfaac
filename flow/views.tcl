source flow/common.tcl
set views $out/views

source flow/views_arrival.tcl
set corner $::env(CORNER)

if {$corner eq "lef"} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# One corner a session, or every view gets the slow clock-to-output. The clock port's driving
# cell would count into every arc, so set_driving_cell is skipped here.
read_libraries [string toupper $corner]
read_db $out/final.odb
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
read_spef $out/route.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
write_register_arrival $views/${level}_${corner}_arrival.tcl $corner
