# The ECO stages route every signal net again from its guides, so each round leaves a few misses
# of its own. This stage mends the top's kinds at their cause, then runs flow/eco.tcl unchanged as
# a second stage on eco2's database.

set eco3_slew_split 250
set eco3_clock_slew 55
set eco3_clock_buffer_slew 60
set eco3_clock_buffer_cell BUFx4f_ASAP7_75t_L
set eco3_hold_cell HB1xp67_ASAP7_75t_L
set eco3_pin_slew 150
set eco3_pin_buffer_cell BUFx6f_ASAP7_75t_L
set eco3_split_cell BUFx12f_ASAP7_75t_L
set eco3_port_buffer_cell BUFx4f_ASAP7_75t_L
set eco3_setup_window 25
set eco3_port_near 5.5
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

# 2. Wire-dominated slew: on a net with a load over eco3_slew_split at any corner, the slow loads
# get a buffer of their own, half way between the driver and their centre.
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
  foreach name [eco3_slow_pins $::eco3_slew_split] {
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
    lassign [eco3_pin_xy $driver] dx dy
    set sx 0
    set sy 0
    set pins {}
    foreach load $loads {
      lassign [eco3_pin_xy $load] x y
      incr sx $x
      incr sy $y
      lappend pins [eco3_pin $load]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set name [eco3_name]
    insert_buffer -buffer_cell $::eco3_split_cell -load_pins $pins \
      -location [list [eco3_um [expr {($dx + $cx) / 2}]] [eco3_um [expr {($dy + $cy) / 2}]]] \
      -buffer_name $name -net_name ${name}_net
    set new_net [[lindex $loads 0] getNet]
    if {$new_net eq $net || [llength [$new_net getITerms]] != [llength $loads] + 1} {
      error "eco3: the split of $net_name moved [expr {[llength [$new_net getITerms]] - 1}] of [llength $loads] loads"
    }
    puts "eco3: [[net_driver $new_net] getName] drives [llength $loads] slow loads of $net_name"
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

# 4. Port buffers: a port without a buffer of its own gets one at its pin, and a buffer that
# stands farther than eco3_port_near from its pin goes back to the pin; legalisation then places
# it on the nearest free site.
proc eco3_port_buffers {} {
  set clock_ports {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3 hclk scan_clk}
  set inserted 0
  set moved 0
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
        $inst setLocation [expr {$px - ([$box xMax] - [$box xMin]) / 2}] $py
        $inst setPlacementStatus PLACED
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
    incr inserted
    puts "eco3: port $name gets buffer [$inst getName] ([[$inst getMaster] getName])"
  }
  puts "eco3: $inserted port buffers inserted, $moved moved back to their pins"
}

proc eco3_fixes {} {
  eco3_port_buffers
  eco3_partition_pin_buffers
  eco3_split_slow_nets
  puts "eco3: [eco3_move_slow_clock_pins] slow register clock pins moved to nearer leaves or buffered"
}

# The fixes take the place of the stage's slew repair, after its own leaf splitting and ahead of
# its setup and hold repair. With repair_design run as well, it rebuffered the scan enable nets
# of the crossbar by placement's wire estimate, and after the reroute 49 of their pins read up to
# 438 ps at SS (T08E3A).
rename repair_design eco3_repair_design
proc repair_design {args} {
  eco3_fixes
}
source flow/eco.tcl
