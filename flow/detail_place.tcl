source flow/common.tcl

read_libraries SS
read_db $out/gpl.odb
read_constraints
source flow/$level/place.tcl

# Input ports get a buffer by their pins, kept out of setup repair, which would take it off a
# critical port. Later stages keep it by repairing setup without buffer removal.
if {$buffer_input_ports} {
  buffer_ports -inputs -buffer_cell $port_buffer_cell
  set port_buffers 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
        [$iterm getInst] setDoNotTouch 1
        incr port_buffers
      }
    }
  }
  puts "port buffers: $port_buffers"
}

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect

# setup repair on what placement leaves, with the slack before it kept for comparison
report_timing_summary $out/place_before_repair
repair_timing -setup -setup_margin $repair_setup_margin
global_connect

# hold repair after the tree may put delay ahead of a port buffer
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing at the slow corner, clocks ideal
report_timing_summary $out/place
check_setup -verbose > $out/place_check_setup.rpt
report_design_area
report_cell_mix $out/place_cells.rpt

write_def $out/place.def
stage_done place
