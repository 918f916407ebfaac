source flow/common.tcl

read_db $out/$::env(FINAL_SOURCE).odb
global_connect
check_placement

write_db $out/final.odb
# the extraction of the same database, for the partition's views
file copy -force $out/$::env(FINAL_SOURCE).spef $out/final.spef
write_def $out/final.def
# fillers, decaps and taps carry no logic
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $out/final.v
puts "final: [llength [[ord::get_db_block] getInsts]] instances"
