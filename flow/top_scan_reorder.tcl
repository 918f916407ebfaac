# Chains are reordered once the tree is built, so that neighbours in a chain share their leaf
# clock net and their shift paths keep the common clock path. Each chain keeps its flops and
# ends, and a synchronizer's stages stay together in their own order.
source flow/top_scan_common.tcl
set block [ord::get_db_block]
find_top_synchronizer_stages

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

# buffers that repair put on the old chain links, the scan inputs' port buffers aside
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

# the net that a scan input's port buffer drives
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
for {set offset 0} {$offset < [llength $chain_clocks]} {incr offset} {
  set index [expr {$chain_first_port + $offset}]
  set chain_net [chain_head $index]

  # the chain as stitched
  set order {}
  set net $chain_net
  while 1 {
    set loads [scan_loads $net]
    if {![llength $loads]} break
    if {[llength $loads] != 1} {
      error "scan reorder: chain $index branches at [$net getName]"
    }
    set inst [lindex $loads 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  set units {}
  set placed [dict create]
  foreach inst $order {
    if {[dict exists $placed $inst]} continue
    set previous [driving_flop $inst]
    if {$previous ne "NULL" && [second_stage $previous] eq $inst && $previous in $order} continue
    set unit [synchronizer_unit $inst $order]
    foreach stage $unit {
      dict set placed $stage 1
    }
    lappend units $unit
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
  if {[llength $chain] != [llength $order]} {
    error "scan reorder: chain $index of [llength $order] flops gives [llength $chain]"
  }

  # restitch straight from each QN
  set net $chain_net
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
  report_chain $report $index [lindex $chain_clocks $offset] $chain
  puts "scan reorder: chain $index, [dict size $groups] leaf nets, $hops hops between leaves"
  incr reordered [llength $chain]
}
close $report
puts "scan reorder: $reordered flops, [remove_unloaded_buffers] unloaded buffers removed"
