source flow/scan_common.tcl

# the top's own chains follow the partitions' 24 on the scan ports
set chain_clocks {clk_core clk_core clk_core hclk}
set chain_first_port 24
set chain_limit 4000

# Every rdc_sync instance counts here, reset synchronizers included, whose names end in _reset
# rather than _sync. The stages are told apart by what drives each D, as in the partition.
proc find_top_synchronizer_stages {} {
  global first_stages second_stages
  set first_stages [dict create]
  set second_stages [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*)\.stage\\?\[} [$inst getName] -> prefix]} continue
    set previous [driving_flop $inst]
    if {$previous ne "NULL" && [string match $prefix.stage* [$previous getName]]} {
      dict set second_stages $previous $inst
    } else {
      dict set first_stages $inst 1
    }
  }
  puts "scan: [dict size $first_stages] synchronizer first stages, [dict size $second_stages] followed by a next stage"
}

# a flop is a unit, or a synchronizer's stages in a row
proc synchronizer_unit {inst members} {
  set unit [list $inst]
  while {[set next [second_stage [lindex $unit end]]] ne "NULL" && $next in $members} {
    lappend unit $next
  }
  return $unit
}

# the partition pin behind a top scan port, through its buffers
proc partition_scan_pin {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_* $pin]} {
        return [$inst getName]/$pin
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set other [$inst findITerm [expr {$pin eq "A" ? "Y" : "A"}]]
        if {$other ne "NULL" && [$other getNet] ne $net} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  return none
}

proc report_pass_through {channel} {
  set block [ord::get_db_block]
  puts $channel [format "%-6s %-22s %s" chain scan_in scan_out]
  for {set index 0} {$index < $::chain_first_port} {incr index} {
    set pins {}
    foreach port [list scan_in\[$index\] scan_out\[$index\]] {
      lappend pins [partition_scan_pin [[$block findBTerm $port] getNet]]
    }
    puts $channel [format "%-6d %-22s %s" $index {*}$pins]
  }
}
