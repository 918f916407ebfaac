# A copy of the routed top whose V6 arrays stand at the technology LEF's 34 nm, as pdngen's
# default arrays do, for the grid check to fail on.
read_db $::env(SOURCE_ODB)
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set changed 0
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V6"} continue
  $params setXCutSpacing [expr {round(0.034 * $microns)}]
  $params setYCutSpacing [expr {round(0.034 * $microns)}]
  $via setViaParams $params
  incr changed
}
puts "grid damage: $changed V6 arrays at 34 nm"
write_db $::env(DAMAGED_ODB)
