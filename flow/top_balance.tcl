source flow/common.tcl
source flow/timing_report.tcl
source flow/top_common.tcl

# one round a session
set balance_round $::env(BALANCE_ROUND)
read_top_repair_libraries
read_db $out/[expr {$balance_round == 0 ? "cts_unbalanced" : "cts_tree"}].odb
source flow/$level/cts.tcl
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

# Ideal clock nets get no wire parasitics, so clocks are propagated before the estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch balance
# Every branch is measured at the slow corner by the mean latency of its sinks. Buffers go ahead
# of each early branch's root.
source flow/top_branches.tcl

# The target is the latest branch within the limit.
proc pad_branch {root count} {
  global heads pad_count balance_cell microns
  if {![dict exists $heads $root]} {
    set input [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
    dict set heads $root [get_pins [$root getName]/$input]
  }
  lassign [$root getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clk_balance_$pad_count
    set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [dict get $heads $root] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name $name -net_name ${name}_net]
    dict set heads $root [get_pins [get_full_name $buffer]/A]
    incr pad_count
  }
}

# the regional gate ahead of an SRAM branch, through the pads of earlier rounds
proc upstream_gate {inst} {
  while {![string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  return $inst
}

set heads [dict create]
set pad_count 0

# The first rounds pad whole branches, so that each branch's latest sink meets the latest of all
# within the cap. The later rounds pad every early leaf of the register trees up to that target,
# since a gated sub-branch runs up to 170 ps behind the registers on its gate's own tree.
if {$balance_round < $balance_branch_rounds} {
  set latest [branch_latest]
  set within [lmap time [dict values $latest] {expr {$time <= $balance_limit ? $time : [continue]}}]
  set target [expr {[llength $within] ? [tcl::mathfunc::max {*}$within] : $balance_limit}]
  dict for {root time} $latest {
    puts [format "balance %d: %-44s %7.1f ps latest" $balance_round [$root getName] $time]
  }

  # An SRAM branch hangs below its region's gate, so it lacks what its gate takes less. A pad
  # ahead of the gate delays its SRAM branch as well, so a gate takes no more pads than leave its
  # SRAM branch within the tolerance of the target; the later rounds bring its registers up. (On
  # N02 one pad on the second pair gate put banks 2 and 3 16 ps past the target, 21 ps after their
  # write data registers, and their write data pins then took 516 more hold buffers.)
  set headroom [dict create]
  dict for {root time} $latest {
    if {[regexp {_sram$} [$root getName]]} {
      set gate [upstream_gate $root]
      set room [expr {$target + $balance_tolerance - $time}]
      if {![dict exists $headroom $gate] || $room < [dict get $headroom $gate]} {
        dict set headroom $gate $room
      }
    }
  }
  set added [dict create]
  foreach phase {gates srams} {
    dict for {root time} $latest {
      set sram [regexp {_sram$} [$root getName]]
      if {($phase eq "srams") != $sram} continue
      set deficit [expr {$target - $time}]
      if {$sram} {
        set gate [upstream_gate $root]
        if {[dict exists $added $gate]} {
          set deficit [expr {$deficit - [dict get $added $gate]}]
        }
      }
      if {$deficit < $balance_tolerance} continue
      set count [expr {max(1, int($deficit / $balance_unit))}]
      if {!$sram && [dict exists $headroom $root]} {
        set count [expr {min($count, int(floor([dict get $headroom $root] / $balance_unit)))}]
        if {$count < 1} {
          puts [format "balance %d: %s left unpadded, its SRAM branch %.1f ps inside the target and tolerance" \
            $balance_round [$root getName] [dict get $headroom $root]]
          continue
        }
      }
      pad_branch $root $count
      dict set added $root [expr {$count * $balance_unit}]
    }
  }
} else {
  set means [leaf_means]
  set target [tcl::mathfunc::min $balance_limit [tcl::mathfunc::max {*}[dict values $means]]]
  set padded 0
  dict for {driver mean} $means {
    set deficit [expr {$target - $mean}]
    if {$deficit < $balance_tolerance} continue
    pad_branch $driver [expr {max(1, int($deficit / $balance_unit))}]
    incr padded
  }
  puts [format "balance %d: %d of %d leaves padded" $balance_round $padded [dict size $means]]
}
puts [format "balance %d: target %.1f ps, %d buffers" $balance_round $target $pad_count]

detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1
stage_done cts_tree
