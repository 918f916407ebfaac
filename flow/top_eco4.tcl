# The fourth ECO stage, the top's alone: clock cells take their SLVT twins, so that every clk_core
# sink comes within the specification's insertion limit. An SLVT cell has the same footprint and
# pins as its LVT or RVT twin, so the stage moves no cell and changes no wire: the third stage's
# routing and extraction stand, and only the GDS is written again.
#
# On N03D, timed flat over both netlists at SS, clk_core reached the sinks at 544.9 to 655.2 ps
# against 595, with 110.3 ps of skew against 100:
# - every sink sits behind the clock's port buffer, its scan mux (an RVT AO22x2) and the root
#   buffer, 94.4 ps together. As SLVT cells they take 21 ps less, on every sink of the tree alike,
#   so that no path between two clk_core registers changes. The same holds for each clk_chN root
#   (port buffer, scan mux, pin buffer).
# - 416 of the top's sinks still came after 595 ps, in a few late sub-branches of the crossbar's
#   write data (bank pair 0), the splitter and the third ECO stage's clock pin buffers. The stage
#   takes the latest sink, walks up its clock path and gives the deepest LVT or RVT buffer or gate
#   on it its SLVT twin, times the tree again, and repeats until the latest sink of the top is at
#   most eco4_target. The deepest cell first, since it moves the fewest other sinks.
# - a partition's clk_core registers come after its clk_core pin by its own tree. On N04, built on
#   the partition with its clk_ch tree in SLVT, the top's sinks met the target after this stage,
#   but the registers of partitions 0 and 3, timed flat, reached 601.1 and 607.1 ps at SS, at the
#   ends of the two longest repeater chains from the partition gates. Each partition's clk_core
#   pin is therefore a sink here as well, at its arrival plus the partition's latest register
#   (partition_latest). Its repeater chain serves that partition alone, so a swap there moves
#   only that partition's clk_core registers.
# The project's clock tree check times the partitions' registers flat.

source flow/common.tcl
source flow/timing_report.tcl
source flow/top_common.tcl

# the latest clk_core sink at SS, in ps, with the flow's extraction, the partitions' registers included
# by partition_latest. The limit is 595.
set eco4_target 588
set eco4_rounds 400

read_libraries SS
read_db $out/eco3.odb
read_spef $out/eco3.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# The partition's latest clk_core register after its pin at SS, in ps, by the pin's slew: the
# view's max_clock_tree_path of clk_core, read at the slew and divided by the constraints' late
# derate of 1.05, since the stage's insertion is midway between early and late. On N04 the view
# gave 266.6 ps at the pins' 30 ps, and flat timing 255.4 ps from the pin's midway arrival to the
# latest register of partitions 0 and 3; 266.6 / 1.05 is 253.9.
proc partition_latest {slew} {
  set channel [open [lindex [block_libs ss] 0]]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "no clk_core pin in the ss view"
  }
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(clock_transition\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}
  if {![regexp $pattern [string range $text $start end] -> index values]} {
    error "no clk_core max clock tree path in the ss view"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set i 0
  while {$i < [llength $index] - 2 && [lindex $index [expr {$i + 1}]] < $slew} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) / 1.05}]
}

# the partitions' clk_core pins, each with the partition's latest register after it
set eco4_partition_pins {}
proc eco4_insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  set insertion [expr {($early + $late) / 2.0}]
  if {[lsearch -exact $::eco4_partition_pins [get_full_name $pin]] >= 0} {
    set insertion [expr {$insertion + [partition_latest [get_property $pin slew_max_rise]]}]
  }
  return $insertion
}

# the database escapes bus brackets, the timer's names don't
proc eco4_sta_name {name} {
  return [string map {"\\[" "[" "\\]" "]"} $name]
}

proc eco4_slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[$::db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

set eco4_swaps {}
proc eco4_swap {inst reason} {
  set twin [eco4_slvt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  set was [[$inst getMaster] getName]
  replace_cell [get_cells [eco4_sta_name [$inst getName]]] [get_lib_cells */$twin]
  lappend ::eco4_swaps [list [$inst getName] $was $twin $reason]
  return 1
}

proc eco4_worst {} {
  return [format "setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# the top's own clk_core sinks: register clock pins and the SRAMs' clock pins
proc eco4_sinks {} {
  set sinks [all_registers -clock clk_core -clock_pins -edge_triggered]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^fake(ram|regfile)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [regexp {^[rw]?clk$} $name]} {
        lappend sinks [get_pins [eco4_sta_name [$inst getName]]/$name]
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk_core] eq "NULL"} continue
    set pin [get_pins [eco4_sta_name [$inst getName]]/clk_core]
    lappend ::eco4_partition_pins [get_full_name $pin]
    lappend sinks $pin
  }
  return $sinks
}

proc eco4_latest {sinks} {
  set latest ""
  set time -1
  foreach pin $sinks {
    set insertion [eco4_insertion $pin]
    if {$insertion ne "" && $insertion > $time} {
      set time $insertion
      set latest $pin
    }
  }
  return [list $latest $time]
}

set sinks [eco4_sinks]
lassign [eco4_latest $sinks] latest time
set report [open $out/eco4.rpt w]
puts $report "fourth ECO stage on eco3.odb, SS with the flow's extraction (eco3.spef)"
puts $report [format "before: %d clk_core sinks of the top and %d partition pins, latest %.1f ps at %s; %s" \
  [expr {[llength $sinks] - [llength $eco4_partition_pins]}] [llength $eco4_partition_pins] $time \
  [get_full_name $latest] [eco4_worst]]
proc eco4_partitions {report} {
  foreach name $::eco4_partition_pins {
    set pin [get_pins $name]
    puts $report [format "  %s: %.1f ps, the partition's latest register %.1f ps after it" $name \
      [eco4_insertion $pin] [partition_latest [get_property $pin slew_max_rise]]]
  }
}
eco4_partitions $report

# 1. clock roots: from each clock port through its port buffer and scan mux to the root buffer, the
# cell that drives the first net with more than one load, or a partition's clock pin
foreach port {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} break
    eco4_swap $inst "root of $port"
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
}
lassign [eco4_latest $sinks] latest time
puts $report [format "after the roots: latest %.1f ps at %s; %s" $time [get_full_name $latest] [eco4_worst]]

# 2. the latest sink's deepest clock cell without SLVT, until the latest is within the target
set stuck {}
for {set round 0} {$round < $eco4_rounds} {incr round} {
  set open_sinks [lmap pin $sinks {expr {[dict exists $stuck [get_full_name $pin]] ? [continue] : $pin}}]
  lassign [eco4_latest $open_sinks] latest time
  if {$latest eq "" || $time <= $eco4_target} break
  set net [[sta::sta_to_db_pin $latest] getNet]
  set swapped 0
  while {$net ne "NULL" && !$swapped} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver getName] eq "clk_core_root"} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} break
    set swapped [eco4_swap $driver [format "%.1f ps at %s" $time [get_full_name $latest]]]
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  if {!$swapped} {
    dict set stuck [get_full_name $latest] $time
    puts $report [format "no cell left to swap on the path to %s (%.1f ps)" [get_full_name $latest] $time]
  }
}

lassign [eco4_latest $sinks] latest time
puts $report [format "after: %d cells take SLVT; latest %.1f ps at %s; %s" [llength $eco4_swaps] $time \
  [get_full_name $latest] [eco4_worst]]
eco4_partitions $report
puts $report ""
foreach swap $eco4_swaps {
  puts $report [join $swap \t]
}
close $report
puts "eco4: [llength $eco4_swaps] clock cells take SLVT; the latest clk_core sink [format %.1f $time] ps at SS"
if {$time > $eco4_target} {
  puts "eco4: the latest sink stays over the stage's target of $eco4_target ps"
}

write_db $out/eco4.odb
file copy -force $out/eco3.spef $out/eco4.spef
