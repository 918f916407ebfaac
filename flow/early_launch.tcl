# Early launch for clock-gate enables
# A clock gate's enable is checked at the gate's own clock pin, which the tree reaches well ahead
# of the registers behind it: in K01E a store gate copy was clocked 124 ps before the command
# register that launches its enable, and those paths missed setup by 22.8 ps after every repair.
# Each register that launches a failing enable path is hung higher in its own branch of the tree:
# from its leaf net up through plain clock buffers, never past a clock gate, as long as the net
# above is reached no earlier than the clock's earliest register, so that the spread of register
# arrivals (the skew) does not grow. Timing repair then sees the earlier launch, and hold repair
# mends the paths that it shortens.
#
# Sourced once the tree is built, with parasitics estimated. Settings from flow/$level/cts.tcl:
#   early_launch_slack   enable paths below this setup slack (ps) are taken
#   early_launch_levels  at most this many buffer levels climbed
set block [ord::get_db_block]
# The tree stage reads its constraints with ideal clocks; the gates' early clock shows only
# once the tree's delays are propagated.
set_propagated_clock [all_clocks]

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each register clock pin's clock, and the earliest register clock pin of each clock
set pin_clock [dict create]
set earliest [dict create]
foreach clock [all_clocks] {
  set first 1e9
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict set pin_clock [get_full_name $pin] [get_name $clock]
    set first [expr {min($first, [pin_arrival $pin])}]
  }
  dict set earliest [get_name $clock] $first
}

# enable pins of the clock gates
set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [get_pins [$inst getName]/ENA]
  }
}

# registers that launch enable paths below the threshold
set launchers [dict create]
foreach path [find_timing_paths -path_delay max -to $enables -group_path_count 100000 \
    -endpoint_path_count 50 -unique_paths_to_endpoint -slack_max [sta::time_ui_sta $early_launch_slack]] {
  # the path's pins run back from the endpoint through the launching register's clock pin into
  # the tree; the first clock pin met is the register's
  set start ""
  foreach pin [[$path path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      set start $pin
      break
    }
  }
  if {$start eq ""} continue
  set name [get_full_name $start]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $launchers $name] || $slack < [dict get $launchers $name]} {
    dict set launchers $name $slack
  }
}

# targets first, edits after, so that every arrival is read on the tree as built
set moves {}
set report {}
dict for {name slack} $launchers {
  if {![dict exists $pin_clock $name]} continue
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set floor [dict get $earliest [dict get $pin_clock $name]]
  set before [pin_arrival $pin]
  set net [$iterm getNet]
  set target $net
  set after $before
  for {set level 0} {$level < $early_launch_levels} {incr level} {
    set driver [driver_iterm $target]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    # the arrival on the net above is the arrival at the buffer's input
    set arrival [pin_arrival [get_pins [$buffer getName]/A]]
    if {$arrival < $floor} break
    set target [[$buffer findITerm A] getNet]
    set after $arrival
  }
  if {$target eq $net} continue
  lappend moves $iterm $target
  lappend report [format "%-48s %8.1f  %8.1f  %8.1f  %s -> %s" $name $slack $before $after \
    [$net getName] [$target getName]]
}
foreach {iterm target} $moves {
  $iterm disconnect
  $iterm connect $target
}
set moved [expr {[llength $moves] / 2}]
puts "early launch: $moved of [dict size $launchers] enable launchers hung higher in the tree"
set file [open $out/early_launch.rpt w]
puts $file "# early launch: setup slack of the worst enable path, clock arrival before and at the net above (ps)"
puts $file [format "%-48s %8s  %8s  %8s  %s" "register clock pin" slack before after "leaf net -> net"]
puts $file [join $report \n]
close $file
