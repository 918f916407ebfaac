# Prints the [power] sources of signoff/rdc_top.toml for the database in ODB: bump sites on a
# 40 um grid, columns alternating between VDD and VSS, each site moved onto the nearest M9
# strap of its own rail.
set pitch 40.0
read_db $::env(ODB)
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $microns}]
set height [expr {[$die dy] / $microns}]

# strap centres by rail
foreach rail {VDD VSS} {
  set centres($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres($rail) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
        [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]]
    }
  }
  if {![llength $centres($rail)]} {
    error "no M9 strap on $rail"
  }
}

set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
foreach rail {VDD VSS} {
  set sites($rail) {}
}
for {set column 0} {$column < $columns} {incr column} {
  set rail [expr {$column % 2 ? "VSS" : "VDD"}]
  set x [expr {($column + 0.5) * $pitch + ($width - $columns * $pitch) / 2.0}]
  set best ""
  foreach strap $centres($rail) {
    if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $strap
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {($row + 0.5) * $pitch + ($height - $rows * $pitch) / 2.0}]
    set y [expr {max([lindex $best 1] + 1.0, min([lindex $best 2] - 1.0, $y))}]
    lappend sites($rail) [format {["M9", %.3f, %.3f]} [lindex $best 0] $y]
  }
}

puts [format "# die %.2f x %.2f um, %d bump sites a rail" $width $height [llength $sites(VDD)]]
foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  set line "  "
  foreach site $sites($rail) {
    if {[string length "$line$site, "] > 100} {
      puts [string trimright $line]
      set line "  "
    }
    append line "$site, "
  }
  puts [string trimright $line]
  puts "\]"
}
