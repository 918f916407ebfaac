set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 0.096
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# host to the north, configuration to the west, scan to the east
set pin_sides {
  top {req_* rsp_*}
  left {ahb_* hclk hresetn}
  right {scan_*}
}

# clock and reset mid north
set middle [expr {([[$block getDieArea] xMax] / $microns) / 2}]
set pin_sides [linsert $pin_sides 0 top:[expr {$middle - 2}]-[expr {$middle + 2}] {clk_core rst_core_n}]

# each channel on the south edge under its partition, which the floorplan put in channel order,
# and its clock right under the partition's clk_ch pin, so that the branch through the scan mux stays short
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_chan"} {
    set box [$inst getBBox]
    set clock_box [[lindex [[[$inst getMaster] findMTerm clk_ch] getMPins] 0] getBBox]
    set clock_x [expr {([$box xMin] + ([$clock_box xMin] + [$clock_box xMax]) / 2) / $microns}]
    lappend spans [list [expr {[$box xMin] / $microns}] [expr {[$box xMax] / $microns}] $clock_x]
  }
}
foreach span [lsort -real -index 0 $spans] channel {0 1 2 3} {
  lassign $span left right clock_x
  lappend pin_sides bottom:[expr {$clock_x - 1}]-[expr {$clock_x + 1}] [list clk_ch$channel]
  lappend pin_sides bottom:$left-$right [list ch${channel}_* rst_ch${channel}_n]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
foreach {side patterns} $pin_sides {
  set names {}
  foreach name $unplaced {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set unplaced [lmap name $unplaced {expr {$name in $names ? [continue] : $name}}]
  if {[string match *:* $side]} {
    set_io_pin_constraint -region $side -pin_names $names
  } else {
    set_io_pin_constraint -region $side:* -pin_names $names
  }
}
if {[llength $unplaced]} {
  error "pins without a side: $unplaced"
}
