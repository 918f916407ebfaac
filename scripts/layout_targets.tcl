# holds a placed or routed level to the specification's utilization, partition channels and port buffers
# usage: LEVEL=rdc_top ODB=build/rdc_top/final.odb openroad -no_init -exit scripts/layout_targets.tcl

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0
set checked 0

proc um {value} {
  global microns
  return [expr {$value / $microns}]
}

proc result {name ok text} {
  global failures checked
  incr checked
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    incr failures
    puts "FAIL  $name: $text"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "read %s: die %.2f x %.2f um, core %.2f x %.2f um, %d instances" \
  $::env(ODB) [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [llength [$block getInsts]]]

# the specification's limits
array set utilization_target {rdc_chan 58.0 rdc_top 54.0}
set max_channel 12.0

# utilization: standard cells with their taps, and at the top the SRAMs and partitions, over the
# core; fill and decap cells are left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $utilization_target($level)}] \
  [format "%.2f%% (%d standard cells and taps %.0f um2, %d macros %.0f um2, no fill or decap) of %.0f um2, at most %.0f%%" \
    $utilization $cells $cell_area $macros $macro_area $core_area $utilization_target($level)]

if {$level ne "rdc_top"} {
  puts "$checked checks, $failures failed"
  exit [expr {$failures > 0}]
}

# channels between neighbours in the partition row
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_chan"} {
    set box [$inst getBBox]
    lappend row [list [um [$box xMin]] [um [$box xMax]] [$inst getName]]
  }
}
set row [lsort -real -index 0 $row]
set channels {}
set widest ""
for {set i 1} {$i < [llength $row]} {incr i} {
  lassign [lindex $row [expr {$i - 1}]] left_min left_max left_name
  lassign [lindex $row $i] right_min right_max right_name
  set channel [expr {$right_min - $left_max}]
  lappend channels [format "%s to %s %.2f" $left_name $right_name $channel]
  if {$widest eq "" || $channel > $widest} {
    set widest $channel
  }
  if {$channel < 0} {
    set widest inf
  }
}
result channels [expr {[llength $row] == 4 && $widest ne "inf" && $widest <= $max_channel}] \
  "[llength $row] partitions, channels [join $channels {, }] um, at most $max_channel um and no overlap"

# Port buffers. The south strip of top rows, between the die's south edge and the partition row, is
# the only place for the channel ports' buffers, so its depth is the distance allowed between any
# port and its buffer.
set row_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_chan"} {
    set bottom [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
    if {$row_bottom eq "" || $bottom < $row_bottom} {
      set row_bottom $bottom
    }
  }
}
set near [expr {$row_bottom eq "" ? 0.0 : $row_bottom}]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc overlaps_block {box} {
  foreach other $::blocks {
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      return 1
    }
  }
  return 0
}

set clock_ports {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3 hclk scan_clk}
set unbuffered {}
set idle {}
set misplaced {}
set far 0
set worst 0.0
set worst_port ""
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $iterms] == 0 && ($net eq "NULL" || [llength [$net getBTerms]] == 1)} {
    lappend idle $name
    continue
  }
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    lappend unbuffered "$name ([llength $iterms] cell pins)"
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set buffer [string match BUF* $master]
  if {[string match TIE* $master]} {
    lappend idle $name
    continue
  }
  # a clock port may go straight to its scan mux, which stands in the strip like a buffer
  if {$name in $clock_ports && [string match AO22* $master]} {
    set buffer 1
  }
  if {!$buffer} {
    lappend unbuffered "$name ([$inst getName] $master)"
    continue
  }
  if {![$inst isPlaced] || [overlaps_block [$inst getBBox]]} {
    lappend misplaced [$inst getName]
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (pin not placed)"
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  lassign [centre [$inst getBBox]] cell_x cell_y
  set distance [expr {abs($pin_x - $cell_x) + abs($pin_y - $cell_y)}]
  if {$distance > $near} {
    incr far
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_port $name
  }
}
if {[llength $idle]} {
  puts "note  port_buffers: [llength $idle] ports never switch (unread inputs and tied outputs) and need no buffer: [lrange $idle 0 5]"
}
result port_buffers [expr {$ports > 0 && [llength $unbuffered] == 0}] \
  "$ports ports, without a buffer of their own: [llength $unbuffered] [lrange $unbuffered 0 5]"
result port_buffer_rows [expr {[llength $misplaced] == 0}] \
  "buffers not placed in the top's own rows: [llength $misplaced] [lrange $misplaced 0 5]"
result port_buffer_distance [expr {$far == 0 && $near > 0}] \
  [format "worst %.2f um (%s), %d buffers farther than %.2f um, the south strip's depth" $worst $worst_port $far $near]

puts "$checked checks, $failures failed"
if {$failures} {
  exit 1
}
