# The ECO stages route every signal net again from its guides, so each round leaves a few misses
# of its own. This stage mends the top's kinds at their cause, then runs flow/eco.tcl unchanged as
# a second stage on eco2's database.

# A net's slow loads are split from 230 ps (250 up to N03B), and the input of a buffer that drives
# a port from 200 ps: on N03 scan_out[14]'s port buffer read 249.4 ps at SS ahead of the stage,
# just under the general threshold, and 340.8 ps after its reroute, over the 320 ps limit (+37%),
# and 230 ps grown by as much stays under it.
set eco3_slew_split 230
set eco3_port_slew_split 200
# A register clock pin over 45 ps at SS moves to a nearer leaf, or is buffered where it has
# none. N01 left two pins at 58.3 ps under a threshold of 60, and sign-off read 63.5 ps at TT on
# them after the stage's reroute; on N03 u_split.iv_addr[117]_reg/CLK read 53.6 ps under the
# next threshold of 55, then 66.6 ps at SS after the reroute and 60.8 ps at TT in sign-off (+24%).
set eco3_clock_slew 45
# Ahead of that, a leaf with a register clock pin over eco3_clock_slew at SS is split in two by the
# stage's own leaf split (flow/eco.tcl splits from 75 ps). On N03B one BUFx16f drove 19 of the
# splitter's iv_addr registers from 23 to 38 um away; the stage buffered the six over 45 ps on
# that leaf, and after its reroute u_split.iv_addr[25]_reg/CLK, under 45 ps ahead of it, read
# 63.7 ps at TT in sign-off, with 3 more pins over 60.
set eco3_clock_buffer_slew 45
set eco3_clock_buffer_cell BUFx4f_ASAP7_75t_L
set eco3_hold_cell HB1xp67_ASAP7_75t_L
set eco3_pin_slew 150
set eco3_pin_buffer_cell BUFx6f_ASAP7_75t_L
set eco3_split_cell BUFx12f_ASAP7_75t_L
# the longest link of a split's chain, and the distance from the driver to its first link, in um
set eco3_chain_span 100
set eco3_chain_first 20
# A chain's links are BUFx4f, and a link with more than eco3_link_loads loads of its own, or a
# single split buffer, a BUFx12f. With BUFx12f links N03C took 1,131 of them among its cells and
# 229 um2 more than N03B, and the top's utilization came to 54.07% against 54%.
set eco3_link_cell BUFx4f_ASAP7_75t_L
set eco3_link_loads 8
set eco3_port_buffer_cell BUFx4f_ASAP7_75t_L
set eco3_setup_window 25
set eco3_port_near 5.5
# the south strip's depth, which the project's layout check allows between a port and its buffer
set eco3_port_limit 6.2
set eco3_count 0

proc eco3_name {} {
  incr ::eco3_count
  return eco3_$::eco3_count
}
# The database escapes bus brackets in names, which the timer's get_pins then fails to match
# (with them, a split moved only the loads without brackets in their names).
proc eco3_pin {iterm {quiet 0}} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet [string map {\\[ [ \\] ]} $name]]
  if {[llength $pin] != 1 && !$quiet} {
    error "eco3: no single timer pin for $name"
  }
  return $pin
}
proc eco3_um {dbu} {
  return [expr {$dbu / $::microns}]
}
proc eco3_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc eco3_bterm_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco3_partition_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "rdc_chan"}]
}

# 1. Partition outputs on setup-critical paths get a buffer at the partition pin, so that the
# partition's output drives only a few micrometres of wire.
proc eco3_partition_pin_buffers {} {
  set done [dict create]
  foreach end [find_timing_paths -path_delay max -scenes [lindex $::corners 0] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [sta::time_ui_sta $::eco3_setup_window]] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || ![eco3_partition_pin $iterm]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
      dict set done [$net getName] 1
      lassign [eco3_pin_xy $iterm] px py
      set near 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [eco3_pin_xy $load] lx ly
        if {abs($lx - $px) + abs($ly - $py) < 5 * $::microns} {
          set near 1
        }
      }
      if {$near || [llength [$net getBTerms]]} continue
      set name [eco3_name]
      insert_buffer -buffer_cell $::eco3_pin_buffer_cell -net [$net getName] \
        -location [list [eco3_um $px] [eco3_um $py]] -buffer_name $name -net_name ${name}_net
      if {[llength [[$iterm getNet] getITerms]] != 2} {
        error "eco3: no pin buffer on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      puts "eco3: pin buffer on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# 2. Wire-dominated slew: on a net with a load over eco3_slew_split at any corner (a port
# buffer's input over eco3_port_slew_split), the slow loads get a buffer of their own, half way
# between the driver and their centre.
proc eco3_slow_pins {limit} {
  set_max_transition $limit [current_design]
  set pins [dict create]
  foreach corner $::corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[string match *VIOLATED* $line]} {
        dict set pins [lindex $line 0] 1
      }
    }
  }
  # Liberty's own limit, which the specification's 320 ps equals
  set_max_transition 320 [current_design]
  return [dict keys $pins]
}
proc eco3_split_slow_nets {} {
  set nets [dict create]
  set slow [eco3_slow_pins $::eco3_slew_split]
  set port_inputs 0
  foreach name [eco3_slow_pins $::eco3_port_slew_split] {
    if {$name in $slow} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
        lappend slow $name
        incr port_inputs
        break
      }
    }
  }
  puts "eco3: $port_inputs port buffer inputs between $::eco3_port_slew_split and $::eco3_slew_split ps"
  foreach name $slow {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    if {[$iterm isInputSignal]} {
      dict lappend nets [$net getName] $iterm
    }
  }
  # The partition's views assume a BUFx4 at each input, so a partition pin over eco3_pin_slew
  # counts as slow too.
  set partition_pins 0
  set unmatched 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "rdc_chan"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set pin [eco3_pin $iterm 1]
      if {[llength $pin] != 1} {
        incr unmatched
        continue
      }
      if {[get_property $pin slew_max] <= $::eco3_pin_slew} continue
      if {![dict exists $nets [$net getName]] || $iterm ni [dict get $nets [$net getName]]} {
        dict lappend nets [$net getName] $iterm
        incr partition_pins
      }
    }
  }
  puts "eco3: $partition_pins partition input pins over $::eco3_pin_slew ps ($unmatched without a timer pin)"
  dict for {net_name loads} $nets {
    set net [$::block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "eco3: slow net $net_name has no driving cell; left"
      continue
    }
    eco3_chain $net_name $driver $loads
  }
}

# A split buffer's loads that lie far from the driver, or far from one another, get a chain: the
# loads are grouped in clusters no wider than eco3_chain_span, taken in order of their distance
# from the driver, and a buffer at each cluster's centre drives its loads and the next link, with
# repeaters so that no link is longer than eco3_chain_span. On N03B a single buffer half way
# to the centre of the three western partitions' scan_en pins drove about 375 um, and its
# reroute read 516.2 ps at u_chan0/scan_en (N03 had read it under 320 ps on the same split).
# The chain's first link stands eco3_chain_first from the driver: on N03B issue_valid[0]'s AND3x1
# drove 80 um to its split buffer, half way to the partition pin, and read 321.3 ps at its output
# and 327.2 ps at the buffer. A net whose slow loads sit within one cluster and within twice that
# distance of the driver keeps the single buffer half way to their centre.
proc eco3_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc eco3_chain {net_name driver loads} {
  set span [expr {$::eco3_chain_span * $::microns}]
  set near [expr {$::eco3_chain_first * $::microns}]
  set origin [eco3_pin_xy $driver]
  set order {}
  foreach load $loads {
    lappend order [list [eco3_distance $origin [eco3_pin_xy $load]] $load]
  }
  set clusters {}
  set cluster {}
  set first {}
  foreach entry [lsort -integer -index 0 $order] {
    set load [lindex $entry 1]
    set xy [eco3_pin_xy $load]
    if {[llength $cluster] && [eco3_distance $first $xy] > $span} {
      lappend clusters $cluster
      set cluster {}
    }
    if {![llength $cluster]} {
      set first $xy
    }
    lappend cluster $load
  }
  lappend clusters $cluster
  # the links from the driver outward: {x y loads}
  set links {}
  set from $origin
  foreach cluster $clusters {
    set sx 0
    set sy 0
    foreach load $cluster {
      lassign [eco3_pin_xy $load] x y
      incr sx $x
      incr sy $y
    }
    set centre [list [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]]
    set leg [eco3_distance $from $centre]
    if {[llength $clusters] == 1 && $leg <= 2 * $near} {
      set centre [list [expr {([lindex $from 0] + [lindex $centre 0]) / 2}] \
        [expr {([lindex $from 1] + [lindex $centre 1]) / 2}]]
    } else {
      if {$from eq $origin && $leg > 2 * $near} {
        # the first link stands by the driver, which may be a weak gate
        set f [expr {double($near) / $leg}]
        set from [list [expr {round([lindex $from 0] + $f * ([lindex $centre 0] - [lindex $from 0]))}] \
          [expr {round([lindex $from 1] + $f * ([lindex $centre 1] - [lindex $from 1]))}]]
        lappend links [list {*}$from {}]
        set leg [eco3_distance $from $centre]
      }
      set repeaters [expr {max(0, int(ceil(double($leg) / $span)) - 1)}]
      for {set j 1} {$j <= $repeaters} {incr j} {
        set f [expr {double($j) / ($repeaters + 1)}]
        lappend links [list [expr {round([lindex $from 0] + $f * ([lindex $centre 0] - [lindex $from 0]))}] \
          [expr {round([lindex $from 1] + $f * ([lindex $centre 1] - [lindex $from 1]))}] {}]
      }
    }
    lappend links [list {*}$centre $cluster]
    set from $centre
  }
  # built from the far end, each link taking its loads and the next link's input off the net
  set next ""
  set names {}
  foreach link [lreverse $links] {
    lassign $link x y cluster
    set pins {}
    foreach load $cluster {
      lappend pins [eco3_pin $load]
    }
    if {$next ne ""} {
      lappend pins [eco3_pin [$next findITerm A]]
    }
    set moved [expr {[llength $cluster] ? [lindex $cluster 0] : [$next findITerm A]}]
    set name [eco3_name]
    set cell [expr {[llength $links] == 1 || [llength $cluster] > $::eco3_link_loads ? $::eco3_split_cell \
      : $::eco3_link_cell}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [eco3_um $x] [eco3_um $y]] -buffer_name $name -net_name ${name}_net
    set new_net [$moved getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq $net_name \
        || [llength [$new_net getITerms]] != [llength $pins] + 1} {
      error "eco3: the split of $net_name at $name did not take its [llength $pins] loads"
    }
    set next [net_driver $new_net]
    set names [linsert $names 0 [$next getName]]
  }
  if {[[[$next findITerm A] getNet] getName] ne $net_name} {
    error "eco3: the chain on $net_name does not start on it"
  }
  if {[llength $names] == 1} {
    puts "eco3: $names drives [llength $loads] slow loads of $net_name"
  } else {
    puts "eco3: chain [join $names { }] drives [llength $loads] slow loads of $net_name in [llength $clusters] clusters"
  }
}

# 3. A register clock pin over eco3_clock_slew at SS moves to the nearest leaf of its own tree:
# the leaves that share its leaf buffer's parent or grandparent net, so that its gate and its
# insertion stay those of its tree.
proc eco3_buffer_loads {net} {
  set buffers {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}
proc eco3_move_slow_clock_pins {} {
  set moved 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property $pin slew_max] <= $::eco3_clock_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set leaf [$iterm getNet]
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [eco3_pin_xy $iterm] x y
    set parent [[buffer_input $driver] getNet]
    set candidates [eco3_buffer_loads $parent]
    set grand_driver [net_driver $parent]
    if {$grand_driver ne "NULL" && [string match BUF* [[$grand_driver getMaster] getName]]} {
      foreach uncle [eco3_buffer_loads [[buffer_input $grand_driver] getNet]] {
        lappend candidates {*}[eco3_buffer_loads [[$uncle findITerm Y] getNet]]
      }
    }
    set best $driver
    lassign [$driver getLocation] bx by
    set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
    set first_distance $best_distance
    foreach inst $candidates {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
      # a leaf drives registers only
      if {[llength [eco3_buffer_loads $out]]} continue
      lassign [$inst getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq $driver} {
      # no leaf of the tree nearby: a buffer at the register takes the long wire's slew
      set slew [get_property $pin slew_max]
      if {$slew <= $::eco3_clock_buffer_slew || [[[$iterm getInst] getMaster] isBlock]} {
        puts [format "eco3: clock pin %s (%.1f ps) has no nearer leaf; left" [get_full_name $pin] $slew]
        continue
      }
      set name [eco3_name]
      insert_buffer -buffer_cell $::eco3_clock_buffer_cell -load_pins $pin \
        -location [list [eco3_um $x] [eco3_um $y]] -buffer_name $name -net_name ${name}_net
      [$iterm getNet] setSigType CLOCK
      # the buffer delays the register's clock, so its scan input gets a delay cell as well
      set si [[$iterm getInst] findITerm SI]
      if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        set hold [eco3_name]
        unset_dont_use $::eco3_hold_cell
        insert_buffer -buffer_cell $::eco3_hold_cell -load_pins [eco3_pin $si] \
          -location [list [eco3_um $x] [eco3_um $y]] -buffer_name $hold -net_name ${hold}_net
        set_dont_use $::eco3_hold_cell
      }
      incr moved
      puts [format "eco3: clock pin %s (%.1f ps) has no nearer leaf; buffered by %s" [get_full_name $pin] $slew \
        [[net_driver [$iterm getNet]] getName]]
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "eco3: clock pin %s (%.1f ps) moved from %s (%.1f um) to %s (%.1f um)" [get_full_name $pin] \
      [get_property $pin slew_max] [$driver getName] [eco3_um $first_distance] [$best getName] [eco3_um $best_distance]]
  }
  return $moved
}

# The leaf split of flow/eco.tcl feeds the copy from the leaf buffer's own input net, so a
# buffer weaker than a BUFx12 (eco3_leaf_parent) that feeds a split leaf becomes a BUFx12f. On
# N03C one split leaf of the crossbar hung with its copy from a BUFx4f balance buffer, which then
# read 85.1 ps of delay at SS, and its registers came to 687.9 ps, 17 ps after the next latest.
# Leaving such leaves whole does not serve: the splitter's slow leaf is fed the same way, and
# whole it gave N03B's clock slew misses.
set eco3_leaf_parent {^BUFx(12|16|24)}
set eco3_leaf_parent_cell BUFx12f_ASAP7_75t_L
proc eco3_split_slow_leaves {limit} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property $pin slew_max] <= $limit} continue
    set leaf [[sta::sta_to_db_pin $pin] getNet]
    dict set slow [$leaf getName] $leaf
  }
  set split 0
  foreach leaf [dict values $slow] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [net_driver [[buffer_input $driver] getNet]]
    if {$parent ne "NULL" && [string match BUF* [[$parent getMaster] getName]] \
        && ![regexp $::eco3_leaf_parent [[$parent getMaster] getName]]} {
      set weak [[$parent getMaster] getName]
      $parent swapMaster [[ord::get_db] findMaster $::eco3_leaf_parent_cell]
      puts "eco3: leaf [$leaf getName] is fed by $weak [$parent getName], now $::eco3_leaf_parent_cell"
    }
    incr split [eco3_split_leaf $leaf $driver]
  }
  return $split
}
# the split of flow/eco.tcl's split_slow_clock_leaves, for one leaf
proc eco3_split_leaf {net driver} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [eco3_pin_xy $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set name [$driver getName]_split
  set copies 1
  while {[$::block findInst $name] ne "NULL" || [$::block findNet ${name}_net] ne "NULL"} {
    set name [$driver getName]_split[incr copies]
  }
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $::block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] cell [list $driver $copy] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
  }
  foreach sink [lrange $sinks $half end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return 1
}

# 4. Port buffers: a port without a buffer of its own gets one at its pin, and a buffer that
# stands farther than eco3_port_near from its pin goes back to a site near it. Legalisation alone
# put 16 of them up to 7.13 um away (T09): the host pins crowd the north edge at the die's centre
# (186 pins within 24 um about clk_core), and the trunk root, its balancing delay buffers, the
# regional gates and the other port buffers fill the rows beneath. So the stage picks each far
# buffer's site itself: the nearest free site within eco3_port_near, else the nearest there that
# only movable cells hold, else the same within eco3_port_limit. Movable are combinational cells
# off the clock network and the trunk's balancing delay buffers; registers, gates, the rest of
# the tree and the ports' own cells stay. The cells pushed aside move 3 um inward and are
# legalised again with the rest. The buffers stay locked and untouched by repair until
# legalisation is over.
proc eco3_clock_cells {} {
  set cells [dict create]
  set queue {}
  foreach name {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3 hclk scan_clk} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] 1
      set master [$inst getMaster]
      # registers, macros and partitions end the tree; buffers, inverters, gates and muxes pass it on
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $cells
}
proc eco3_port_cells {} {
  set cells [dict create]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  return $cells
}
# Cells that a port buffer may push aside: placed, not fixed, combinational and off the clock
# network, and no port's own cell.
proc eco3_evictable {inst clock_cells port_cells} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {return 0}
  if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {return 0}
  set name [$inst getName]
  if {[dict exists $port_cells $name]} {return 0}
  # a delay buffer of the trunk's balancing may move a few micrometres; the rest of the tree stays
  if {[dict exists $clock_cells $name] && ![string match clk_balance_* $name]} {return 0}
  return 1
}
# Free stretches of a row between start and end: cells in the way are blocking ones, and
# evictable ones too unless evict is set.
proc eco3_row_gaps {row_cells start end evict} {
  set gaps {}
  set at $start
  foreach cell $row_cells {
    lassign $cell x0 x1 kind
    if {$evict && $kind eq "evictable"} continue
    if {$x0 > $at} {
      lappend gaps [list $at [expr {min($x0, $end)}]]
    }
    set at [expr {max($at, $x1)}]
    if {$at >= $end} break
  }
  if {$at < $end} {
    lappend gaps [list $at $end]
  }
  return $gaps
}
proc eco3_place_port_buffers {buffers} {
  if {[llength $buffers] == 0} return
  set near_first [expr {round($::eco3_port_near * $::microns)}]
  set near_last [expr {round($::eco3_port_limit * $::microns)}]
  set near $near_last
  set clock_cells [eco3_clock_cells]
  set port_cells [eco3_port_cells]
  # rows and the cells on them, within reach of any of the pins
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    foreach item $buffers {
      lassign $item inst px py
      if {[$box yMin] - $py <= $near && $py - [$box yMax] <= $near && \
          [$box xMin] - $px <= $near && $px - [$box xMax] <= $near} {
        lappend rows $row
        break
      }
    }
  }
  set row_cells [dict create]
  foreach row $rows {
    dict set row_cells [$row getName],[[$row getBBox] yMin] {}
  }
  set by_name [dict create]
  foreach item $buffers {
    dict set by_name [[lindex $item 0] getName] 1
  }
  set evictable [dict create]
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row $rows {
      set rbox [$row getBBox]
      if {[$box yMin] >= [$rbox yMax] || [$box yMax] <= [$rbox yMin] || \
          [$box xMin] >= [$rbox xMax] || [$box xMax] <= [$rbox xMin]} continue
      # a far buffer holds its site until it moves
      if {[dict exists $by_name [$inst getName]]} {
        set kind blocking
      } elseif {[eco3_evictable $inst $clock_cells $port_cells]} {
        set kind evictable
      } else {
        set kind blocking
      }
      if {$kind eq "evictable"} {
        dict set evictable [$inst getName] $inst
      }
      dict lappend row_cells [$row getName],[$rbox yMin] [list [$box xMin] [$box xMax] $kind [$inst getName]]
    }
  }
  dict for {key cells} $row_cells {
    dict set row_cells $key [lsort -integer -index 0 $cells]
  }
  set evicted [dict create]
  set placed 0
  foreach item [lsort -integer -index 1 $buffers] {
    lassign $item inst px py
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach {near evict} [list $near_first 0 $near_first 1 $near_last 0 $near_last 1] {
      foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox yMax] - [$rbox yMin] != $height} continue
        set key [$row getName],[$rbox yMin]
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] ox oy
        set cy [expr {([$rbox yMin] + [$rbox yMax]) / 2}]
        set reach [expr {$near - abs($cy - $py)}]
        if {$reach < $width / 2} continue
        set start [expr {max([$rbox xMin], $px - $reach - $width / 2)}]
        set end [expr {min([$rbox xMax], $px + $reach + $width / 2)}]
        foreach gap [eco3_row_gaps [dict get $row_cells $key] $start $end $evict] {
          lassign $gap g0 g1
          # the site-aligned position in the gap nearest to the pin
          set x [expr {min(max($px - $width / 2, $g0), $g1 - $width)}]
          set x [expr {$ox + int(ceil(double($x - $ox) / $site)) * $site}]
          if {$x + $width > $g1} {
            set x [expr {$x - $site}]
          }
          if {$x < $g0 || $x + $width > $g1} continue
          set distance [expr {abs($x + $width / 2 - $px) + abs($cy - $py)}]
          if {$distance > $near} continue
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $key $x [$rbox yMin] [$row getOrient]]
          }
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      puts "eco3: no site within $::eco3_port_limit um for port buffer [$inst getName]"
      continue
    }
    lassign $best distance row key x y orient
    # the buffer leaves its old site, and the cells that it pushes aside leave the row
    dict for {other cells} $row_cells {
      set kept {}
      foreach cell $cells {
        lassign $cell x0 x1 kind name
        if {$name eq [$inst getName]} continue
        if {$other eq $key && $kind eq "evictable" && $x0 < $x + $width && $x1 > $x} {
          dict set evicted $name 1
          continue
        }
        lappend kept $cell
      }
      if {$other eq $key} {
        lappend kept [list $x [expr {$x + $width}] blocking [$inst getName]]
      }
      dict set row_cells $other [lsort -integer -index 0 $kept]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [string map {\\[ [ \\] ]} [$inst getName]]]
    lappend ::eco3_locked_port_buffers $inst
    incr placed
    puts [format "eco3: port buffer %s placed %.2f um from its pin" [$inst getName] [eco3_um $distance]]
  }
  # evicted cells: each also leaves the other rows that it spans
  set shift [expr {round(3.0 * $::microns)}]
  dict for {name value} $evicted {
    set inst [dict get $evictable $name]
    lassign [$inst getLocation] x y
    set core [$::block getCoreArea]
    set centre [expr {([$core yMin] + [$core yMax]) / 2}]
    set y [expr {$y > $centre ? $y - $shift : $y + $shift}]
    $inst setLocation $x $y
  }
  puts "eco3: $placed far port buffers placed within $::eco3_port_limit um, [dict size $evicted] cells moved aside"
}
set eco3_locked_port_buffers {}
proc eco3_port_buffers {} {
  set clock_ports {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3 hclk scan_clk}
  set inserted 0
  set moved 0
  set far {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$bterm getBPins]] == 0} continue
    set name [$bterm getName]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    lassign [eco3_bterm_xy $bterm] px py
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {[llength $iterms] == 1 && ([string match BUF* $master] || [string match TIE* $master] || \
        ($name in $clock_ports && [string match AO22* $master]))} {
      if {![string match BUF* $master]} continue
      lassign [$inst getLocation] ix iy
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($cx - $px) + abs($cy - $py) > $::eco3_port_near * $::microns} {
        lappend far [list $inst $px $py]
        incr moved
      }
      continue
    }
    if {$name in $clock_ports} continue
    set buffer [eco3_name]
    insert_buffer -buffer_cell $::eco3_port_buffer_cell -net [$net getName] \
      -location [list [eco3_um $px] [eco3_um $py]] -buffer_name $buffer -net_name ${buffer}_net
    set port_net [$bterm getNet]
    if {[llength [$port_net getITerms]] != 1} {
      puts "eco3: port $name still has [llength [$port_net getITerms]] cell pins after insertion"
      continue
    }
    set inst [[lindex [$port_net getITerms] 0] getInst]
    lappend far [list $inst $px $py]
    incr inserted
    puts "eco3: port $name gets buffer [$inst getName] ([[$inst getMaster] getName])"
  }
  puts "eco3: $inserted port buffers inserted, $moved to move back to their pins"
  eco3_place_port_buffers $far
}

proc eco3_fixes {} {
  eco3_port_buffers
  eco3_partition_pin_buffers
  eco3_split_slow_nets
  puts "eco3: [eco3_split_slow_leaves $::eco3_clock_slew] clock leaf nets split at $::eco3_clock_slew ps"
  puts "eco3: [eco3_move_slow_clock_pins] slow register clock pins moved to nearer leaves or buffered"
}

# The fixes take the place of the stage's slew repair, after its own leaf splitting and ahead of
# its setup and hold repair. With repair_design run as well, it rebuffered the scan enable nets
# of the crossbar by placement's wire estimate, and after the reroute 49 of their pins read up to
# 438 ps at SS (T08E3A).
rename repair_design eco3_repair_design
proc repair_design {args} {
  est::set_parasitics_src placement
  eco3_fixes
  eco3_hold_cells_through_fixes
}

# Parasitics of the changed nets
# The session times its nets on the extracted wires, and a net that a fix or a repair changed kept
# its old extraction: a split left the driver with the whole former net's load. On N03's second
# ECO database u_slots.done1[96]_reg/QN kept 17.6 fF after its split, and 57.8 ps of delay at FF,
# where sign-off read 30.8 ps after the reroute; the scan link into u_xbar.wr_data[1034]_reg/SI
# read 11.1 ps of hold ahead of the stage's hold repair and -1.1 ps after the reroute (N03B).
# With the placement source set, the estimator times each changed net from placement and leaves
# the extracted ones as they are: in a session of the fixes alone on the same database the link
# then reads -0.5 ps ahead of the repair. The source stays set to the stage's end, since the
# estimator takes no source back to none; after legalisation no repair runs, and the stage's last
# report reads the new extraction.

# The fixes' own nets are timed from placement until the reroute, which then draws them anew. So
# once the stage's hold repair is done, the timing endpoints that the fixes' cells drive, directly
# or through up to two gates, are held to eco3_fix_hold_margin at every corner, with the stage's
# setup guard. N03 and N03B both met their worst hold after the reroute on the same scan link,
# u_slots.done1[96]_reg into u_xbar.wr_data[1034]_reg/SI through a split buffer of this stage:
# +0.3 and -1.1 ps at FF, after the stage's repair to +15 ps on the old extraction.
set eco3_fix_hold_margin 30
proc eco3_endpoint_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(S?DF|DHL|ICG)} [$master getName]]}]
}
proc eco3_fix_endpoints {} {
  set ends [dict create]
  set seen [dict create]
  set frontier {}
  foreach inst [$::block getInsts] {
    if {[string match eco3_* [$inst getName]]} {
      lappend frontier [list $inst 0]
    }
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item inst depth
    foreach out [$inst getITerms] {
      set net [$out getNet]
      if {![$out isOutputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set key [[$load getInst] getName]/[[$load getMTerm] getName]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        if {[eco3_endpoint_cell [$load getInst]]} {
          set pin [eco3_pin $load 1]
          if {[llength $pin] == 1} {
            dict set ends $key $pin
          }
        } elseif {$depth < 2 && ![string match eco3_* [[$load getInst] getName]]} {
          lappend frontier [list [$load getInst] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $ends
}
proc eco3_hold_slack {pin} {
  set worst 1e6
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
  }
  return $worst
}
proc eco3_setup_slack {pin} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay max -to $pin -scenes [lindex $::corners 0] -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}
proc eco3_fix_hold_cells {} {
  set ends [eco3_fix_endpoints]
  set inserted 0
  set short 0
  set skipped {}
  dict for {name pin} $ends {
    set slack [eco3_hold_slack $pin]
    if {$slack >= $::eco3_fix_hold_margin} continue
    incr short
    set need [expr {$::eco3_fix_hold_margin - $slack}]
    set cell [lindex $::hold_delay_cells [expr {$need > 40 ? 3 : $need > 25 ? 2 : $need > 12 ? 1 : 0}]]
    if {[eco3_setup_slack $pin] < 2.5 * $need + $::eco_setup_margin} {
      lappend skipped $name
      continue
    }
    lassign [eco3_pin_xy [sta::sta_to_db_pin $pin]] x y
    incr ::hold_inserted
    incr inserted
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [eco3_um $x] [eco3_um $y]] \
      -buffer_name eco_hold_$::hold_inserted -net_name eco_hold_net_$::hold_inserted
  }
  puts "eco3: [dict size $ends] endpoints behind the fixes' cells, $short under $::eco3_fix_hold_margin ps of hold;\
    $inserted delay cells, [llength $skipped] left for lack of setup slack [lrange $skipped 0 9]"
}
# flow/eco.tcl defines its insert_hold_cells after the slew repair that calls the fixes, and frees
# its delay cells just ahead of its first call; the wrapper goes in there, and runs the pass above
# at the first call after the stage's repair_timing, whose pattern is every pin.
proc eco3_hold_cells_through_fixes {} {
  rename unset_dont_use eco3_unset_dont_use
  proc unset_dont_use {args} {
    eco3_unset_dont_use {*}$args
    if {[info procs insert_hold_cells] ne "" && [info procs eco3_insert_hold_cells] eq ""} {
      rename insert_hold_cells eco3_insert_hold_cells
      proc insert_hold_cells {pattern margin} {
        set skipped [eco3_insert_hold_cells $pattern $margin]
        if {$pattern eq "*" && !$::eco3_fix_hold_done} {
          set ::eco3_fix_hold_done 1
          eco3_fix_hold_cells
        }
        return $skipped
      }
    }
  }
}
set eco3_fix_hold_done 0
# The far port buffers stay where the fixes put them through legalisation, and are free again after.
rename detailed_placement eco3_detailed_placement
proc detailed_placement {args} {
  # ECO3_TRIAL=1 stops a trial session here, after the fixes and the repairs, ahead of legalisation
  if {[info exists ::env(ECO3_TRIAL)] && $::env(ECO3_TRIAL)} {
    puts "eco3: trial ends ahead of legalisation"
    exit
  }
  eco3_detailed_placement {*}$args
  foreach inst $::eco3_locked_port_buffers {
    unset_dont_touch [get_cells [string map {\\[ [ \\] ]} [$inst getName]]]
  }
}
source flow/eco.tcl
