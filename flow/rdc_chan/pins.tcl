set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 0.096

# The top is routed to the pins of run K01E: a rebuilt partition keeps them, from the map that
# scripts/write_pin_map.tcl wrote from that run's database. The sides below still name each pin's
# edge, for the floorplan check.
set pin_map flow/rdc_chan/pin_map.tcl

# core side and status to the north, channel to the south, scan to the east
set pin_sides {
  top {issue_* fill_* cfg_* stat_* wake clk_core rst_core_n}
  bottom {cmd_* rd_* clk_ch rst_ch_n}
  right {scan_*}
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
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
  set_io_pin_constraint -region $side:* -pin_names $names
}
if {[llength $unplaced]} {
  error "pins without a side: $unplaced"
}
