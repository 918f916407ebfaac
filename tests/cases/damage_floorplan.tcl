# writes a copy of a database with one pin moved to the wrong edge and one scan enable cut off
# usage: ODB=in.odb OUT=out.odb openroad -no_init -exit tests/cases/damage_floorplan.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

set bterm [$block findBTerm scan_en]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 20}] [expr {[$die yMin]}] [expr {$x + 20}] [expr {[$die yMin] + 100}]
$bpin setPlacementStatus PLACED

set loose [odb::dbNet_create $block damaged_scan_enable]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $loose
    break
  }
}

write_db $::env(OUT)
