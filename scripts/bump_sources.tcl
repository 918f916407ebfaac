# Prints the [power] sources of signoff/rdc_top.toml for the database in ODB. Bump sites stand on a
# 40 um grid with VDD and VSS in a checkerboard, and each bump lands on a 16 um pad. The pad feeds
# every M9 strap of its own rail whose centre line lies under it, along the pad's length, so the
# sources are points one strap width apart on those straps.
set pitch 40.0
set pad 16.0
read_db $::env(ODB)
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $microns}]
set height [expr {[$die dy] / $microns}]

# M9 straps by rail: centre, width, bottom and top
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($rail) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
        [expr {[$box getDX] / $microns}] [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]]
    }
  }
  if {![llength $straps($rail)]} {
    error "no M9 strap on $rail"
  }
  set sites($rail) 0
  set points($rail) {}
}

# bump sites
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $pitch + ($width - $columns * $pitch) / 2.0}]
    set y [expr {($row + 0.5) * $pitch + ($height - $rows * $pitch) / 2.0}]
    set fed 0
    foreach strap $straps($rail) {
      lassign $strap centre strap_width bottom top
      if {abs($centre - $x) >= $pad / 2.0} {
        continue
      }
      set low [expr {max($bottom, $y - $pad / 2.0)}]
      set high [expr {min($top, $y + $pad / 2.0)}]
      set count [expr {int(floor(($high - $low) / $strap_width))}]
      for {set i 0} {$i < $count} {incr i} {
        set point_y [expr {$low + ($i + 0.5) * ($high - $low) / $count}]
        lappend points($rail) [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr fed
      }
    }
    if {!$fed} {
      error [format "no M9 strap of %s under the pad at %.2f %.2f" $rail $x $y]
    }
    incr sites($rail)
  }
}

puts [format "# die %.2f x %.2f um, %d VDD and %d VSS bump sites, %d and %d points" $width $height \
  $sites(VDD) $sites(VSS) [llength $points(VDD)] [llength $points(VSS)]]
foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  set line "  "
  foreach point $points($rail) {
    if {[string length "$line$point, "] > 100} {
      puts [string trimright $line]
      set line "  "
    }
    append line "$point, "
  }
  puts [string trimright $line]
  puts "\]"
}
