source flow/common.tcl

# supply of the routed top: partitions' M5 pins joined by the M6 and M7 straps, feed mesh on M8 and M9
read_db $out/final.odb
set failed {}
set channel [open $out/final_grid.rpt w]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    puts $channel "grid $net: FAIL $result"
    lappend failed "grid $net"
  } else {
    puts $channel "grid $net: pass"
  }
}

# Cut spacing inside the grid's via arrays. The technology LEF allows 34 nm on V6, but the
# sign-off deck wants 45, so the arrays are checked against the deck's values here.
set least_spacing {V6 0.045 V7 0.046 V8 0.057}
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set worst [dict create]
set seen [dict create]
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [dict exists $seen [$via getName]]} continue
      dict set seen [$via getName] 1
      set cuts [dict create]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        dict lappend cuts [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      dict for {layer boxes} $cuts {
        foreach axis {0 1} {
          set starts [lsort -integer -unique [lmap box $boxes {lindex $box $axis}]]
          set size [expr {[lindex $boxes 0 [expr {$axis + 2}]] - [lindex $boxes 0 $axis]}]
          for {set i 1} {$i < [llength $starts]} {incr i} {
            set gap [expr {([lindex $starts $i] - [lindex $starts [expr {$i - 1}]] - $size) / $microns}]
            if {![dict exists $worst $layer] || $gap < [dict get $worst $layer]} {
              dict set worst $layer $gap
            }
          }
        }
      }
    }
  }
}
dict for {layer least} $least_spacing {
  if {![dict exists $worst $layer]} {
    puts $channel [format "cut spacing %s: no via array with more than one cut" $layer]
    continue
  }
  set gap [dict get $worst $layer]
  set verdict [expr {$gap >= $least - 1e-6 ? "pass" : "FAIL"}]
  puts $channel [format "cut spacing %s: %.3f um, at least %.3f: %s" $layer $gap $least $verdict]
  if {$verdict eq "FAIL"} {
    lappend failed "cut spacing $layer"
  }
}
close $channel
if {[llength $failed]} {
  error "grid: [join $failed {, }] failed"
}
