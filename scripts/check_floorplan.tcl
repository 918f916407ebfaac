# holds a placed or floorplanned database to the plan's floorplan and scan targets
# usage: LEVEL=rdc_chan ODB=build/rdc_chan/gpl.odb openroad -no_init -exit scripts/check_floorplan.tcl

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

# targets of the plan
array set utilization_target {rdc_chan 58.0 rdc_top 54.0}
array set top_route_layer {rdc_chan 5 rdc_top 7}
set max_chain_flops 4000
set max_partition_gap 12.0
set top_aspect 2.3

# utilization: cells, taps and macros (SRAMs and partitions at the top) over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {$utilization <= $utilization_target($level)}] \
  [format "%.1f%% of %.0f um2, planned %.0f%%" $utilization $core_area $utilization_target($level)]

# pin side of every signal port
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

if {$level eq "rdc_chan"} {
  set pin_sides {
    north {issue_* fill_* cfg_* stat_* wake clk_core rst_core_n}
    south {cmd_* rd_* clk_ch rst_ch_n}
    east {scan_*}
  }
} else {
  set pin_sides {
    north {req_* rsp_* clk_core rst_core_n}
    south {ch?_* clk_ch? rst_ch?_n}
    west {ahb_* hclk hresetn}
    east {scan_*}
  }
}

set wrong {}
set unmatched {}
set placed_pins 0
set too_high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name (unplaced)"
    continue
  }
  incr placed_pins
  set side [side_of $bterm]
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > $top_route_layer($level)} {
        lappend too_high $name
      }
    }
  }
}
result pin_sides [expr {[llength $wrong] == 0 && [llength $unmatched] == 0}] \
  "$placed_pins pins read; wrong side: [lrange $wrong 0 9]; without a planned side: [lrange $unmatched 0 9]"
result pin_layers [expr {[llength $too_high] == 0}] \
  "pins above M$top_route_layer($level): [lrange $too_high 0 9]"

# supply wires stay within the level's layers
set high_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getRoutingLevel]
      if {$level eq "rdc_chan" && $layer > 5} {
        lappend high_supply "[$net getName] M$layer"
      }
    }
  }
}
result supply_layers [expr {[llength $high_supply] == 0}] \
  "supply wires above the level's layers: [lsort -unique $high_supply]"

# top: partitions in a row on the south strip, banks paired over them, halos
if {$level eq "rdc_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result aspect [expr {abs($aspect - $top_aspect) <= 0.05}] [format "die %.3f:1, planned %.1f:1" $aspect $top_aspect]

  set partitions {}
  set banks {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      rdc_chan { lappend partitions $inst }
      fakeram7_64x256 { lappend banks $inst }
    }
  }
  result partition_count [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  result bank_count [expr {[llength $banks] == 8}] "[llength $banks] banks"

  set row {}
  foreach partition $partitions {
    set box [$partition getBBox]
    lappend row [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$partition getOrient] [$partition getName]]
  }
  set row [lsort -real -index 0 $row]
  set gaps {}
  set bottoms {}
  set orients {}
  set previous ""
  foreach entry $row {
    lassign $entry left right bottom orient name
    if {$previous ne ""} {
      lappend gaps [format %.2f [expr {$left - $previous}]]
    }
    set previous $right
    lappend bottoms [format %.2f $bottom]
    lappend orients $orient
  }
  set widest 0.0
  foreach gap $gaps {
    if {$gap > $widest} {
      set widest $gap
    }
  }
  result partition_gaps [expr {$widest <= $max_partition_gap}] "gaps $gaps um, at most $max_partition_gap"
  set strip [expr {[lindex $bottoms 0] - [um [$core yMin]]}]
  result partition_row [expr {[llength [lsort -unique $bottoms]] == 1 && $strip >= 3.0 && $strip <= 6.0}] \
    "bottoms $bottoms um, south strip [format %.2f $strip] um"
  result partition_orientation [expr {[lsort -unique $orients] eq "R0"}] "orientations $orients"

  # each pair is two banks back to back, the left one mirrored, over its partition
  set bad_banks {}
  foreach bank $banks {
    if {![regexp {u_bank([0-7])} [$bank getName] -> index]} {
      lappend bad_banks "[$bank getName] unnamed"
      continue
    }
    set pair [expr {$index >> 1}]
    set box [$bank getBBox]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    lassign [lindex $row $pair] left right
    if {$centre < $left || $centre > $right} {
      lappend bad_banks "[$bank getName] not over partition $pair"
    }
    set expected [expr {($index & 1) == 0 ? "MY" : "R0"}]
    if {[$bank getOrient] ne $expected} {
      lappend bad_banks "[$bank getName] [$bank getOrient], planned $expected"
    }
    if {[um [$box yMin]] <= [lindex $bottoms 0]} {
      lappend bad_banks "[$bank getName] below the partition row"
    }
  }
  result bank_row [expr {[llength $bad_banks] == 0}] "misplaced banks: $bad_banks"

  set no_halo {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$inst getHalo] eq "NULL"} {
      lappend no_halo [$inst getName]
    }
  }
  result keepouts [expr {[llength $no_halo] == 0}] "macros without a halo: [lrange $no_halo 0 9]"

  # channel ports under their own partition
  set stray {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(?:ch([0-3])_|clk_ch([0-3])$|rst_ch([0-3])_n$)} [$bterm getName] -> a b c]} continue
    set channel "$a$b$c"
    if {[llength [$bterm getBPins]] == 0} continue
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lassign [lindex $row $channel] left right
    if {$x < $left || $x > $right} {
      lappend stray [$bterm getName]
    }
  }
  result channel_pins [expr {[llength $stray] == 0}] "channel pins outside their partition's span: [lrange $stray 0 9]"
}

# scan: every flop is a scan flop with SE on scan_en (through buffers); chains once stitched
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops 0
set plain {}
set loose_enable {}
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain [$inst getName]
    incr flops
    continue
  }
  if {![string match SDF* $master]} continue
  incr flops
  if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
    lappend loose_enable [$inst getName]
  }
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in ne "NULL"} {
    foreach iterm [$scan_in getITerms] {
      if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr stitched
        break
      }
    }
  }
}
result scan_flops [expr {[llength $plain] == 0 && $flops > 0}] "$flops flops, not scan flops: [llength $plain] [lrange $plain 0 4]"
result scan_enable [expr {[llength $loose_enable] == 0}] "scan flops whose SE is not on scan_en: [llength $loose_enable]"
if {$stitched == 0} {
  puts "note  chains: not stitched yet, so chain count and length are not checked"
} else {
  set planned [expr {$level eq "rdc_chan" ? 6 : 28}]
  set longest [expr {($flops + $planned - 1) / $planned}]
  result chain_length [expr {$longest <= $max_chain_flops}] "$stitched flops fed by another scan flop, over $planned chains"
}

puts "$checked checks, $failures failed"
if {$failures} {
  exit 1
}
