source flow/common.tcl
source flow/timing_report.tcl
source flow/top_common.tcl

# The tree is measured in sessions of its own, one round each. Within the session that built or
# padded it, the timer reads every branch up to twice as late as a fresh session does.
set balance_round $::env(BALANCE_ROUND)
read_top_repair_libraries
read_db $out/[expr {$balance_round == 0 ? "cts_unbalanced" : "cts_tree"}].odb
source flow/$level/cts.tcl
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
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
set means [branch_means]
set within [lmap mean [dict values $means] {expr {$mean <= $balance_limit ? $mean : [continue]}}]
set target [expr {[llength $within] ? [tcl::mathfunc::max {*}$within] : $balance_limit}]
dict for {root mean} $means {
  puts [format "balance %d: %-44s %7.1f ps" $balance_round [$root getName] $mean]
}

# In the first round the trunk takes what the latest branch lacks of the floor.
if {$balance_round == 0 && $target < $balance_floor} {
  set count [expr {int(($balance_floor - $target) / $balance_unit)}]
  pad_branch [$block findInst clk_core_root] $count
  puts [format "balance 0: %d buffers ahead of the root buffer" $count]
}

# An SRAM branch hangs below its region's gate, so it lacks what its gate takes less.
set added [dict create]
foreach phase {gates srams} {
  dict for {root mean} $means {
    set sram [regexp {_sram$} [$root getName]]
    if {($phase eq "srams") != $sram} continue
    set deficit [expr {$target - $mean}]
    if {$sram} {
      set gate [upstream_gate $root]
      if {[dict exists $added $gate]} {
        set deficit [expr {$deficit - [dict get $added $gate]}]
      }
    }
    if {$deficit < $balance_tolerance} continue
    set count [expr {max(1, int($deficit / $balance_unit))}]
    pad_branch $root $count
    dict set added $root [expr {$count * $balance_unit}]
  }
}
puts [format "balance %d: target %.1f ps, %d buffers" $balance_round $target $pad_count]

detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1
stage_done cts_tree
