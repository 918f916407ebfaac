# Chains are reordered once the tree is built, so that neighbours in a chain share their leaf
# clock net. Their shift paths then keep the common clock path for pessimism removal and need
# no hold repair. Each chain keeps its flops and ends, and a synchronizer's first stage stays
# right ahead of its own second stage.
source flow/scan_common.tcl
set block [ord::get_db_block]
find_synchronizer_stages

# the flops whose SI a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# the net that a scan input's port buffer drives: a chain starts there, so that the buffer
# stays at its pin and the chain's first hop is not the port's own net
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "scan reorder: scan_in\[$index\] has no port buffer"
}

set report [open $out/scan_chains_cts.rpt w]
report_chain_header $report
set reordered 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  # the chain as stitched, in units of a flop or a synchronizer's two stages
  set units {}
  set net [chain_head $index]
  set previous NULL
  while 1 {
    set loads [scan_loads $net]
    if {![llength $loads]} break
    if {[llength $loads] != 1} {
      error "scan reorder: chain $index branches at [$net getName]"
    }
    set inst [lindex $loads 0]
    if {$previous ne "NULL" && [regexp {_sync\.stage} [$inst getName]] \
        && [driving_flop $inst] eq $previous && [regexp {_sync\.stage} [$previous getName]]} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }

  # leaf groups in the order of their first flop
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [clock_net [lindex $unit 0]] $unit
  }
  set chain {}
  dict for {leaf members} $groups {
    foreach unit $members {
      lappend chain {*}$unit
    }
  }
  while {[first_stage [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }

  # restitch straight from each QN
  set net [chain_head $index]
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [output_net $inst]
  }
  connect_scan_out scan_out\[$index\] $net

  set hops 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[clock_net [lindex $chain $i]] ne [clock_net [lindex $chain [expr {$i - 1}]]]} {
      incr hops
    }
  }
  report_chain $report $index [lindex $chain_clocks $index] $chain
  puts "scan reorder: chain $index, [dict size $groups] leaf nets, $hops hops between leaves"
  incr reordered [llength $chain]
}
close $report
puts "scan reorder: $reordered flops, [remove_unloaded_buffers] unloaded buffers removed"
