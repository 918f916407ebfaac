# Channel clocks of the top
# clk_chN reaches registers only inside partition N, behind the partition's own tree, while port
# budgets count from the mean clock arrival at our registers. Each channel's ports are therefore
# timed against a virtual clock of the channel's period whose latency is that mean: the arrival of
# clk_chN at the partition's clk_ch pin in this session, plus the partition's mean insertion from
# that pin at this session's corner, which the run that writes the partition's timing views leaves
# beside each view (flow/views_arrival.tcl). A session with several corners, as in the flow, takes
# the slow corner's figures. Sourced after /opt/signoff/sdc.tcl.

# the session's corner role: slow, typical or fast in sign-off, several in the flow
proc channel_session_role {} {
  return [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "several"}]
}

# the corner of the partition's view that this session reads
proc channel_view_corner {} {
  return [dict get {slow ss typical tt fast ff several ss} [channel_session_role]]
}

# the partition's mean register arrival of a clock from its pin at a view corner, in ps
proc partition_register_arrival {clock corner} {
  set file build/rdc_chan/views/rdc_chan_${corner}_arrival.tcl
  if {![file exists $file]} {
    error "$file is missing: the partition's views have not been written"
  }
  unset -nocomplain ::block_register_arrival
  source $file
  if {![info exists ::block_register_arrival($clock)]} {
    error "$file gives no arrival of $clock"
  }
  return $::block_register_arrival($clock)
}

# arrival of a clock's rising edge at a pin in ps, midway between early and late, as the sign-off
# latency is; the latest corner when several are loaded
proc clock_pin_arrival {clock pin} {
  sta::worst_slack_cmd max
  set vertices [[get_pins $pin] vertices]
  if {![llength $vertices]} {
    error "no clock arrival at $pin"
  }
  set sum 0.0
  foreach vertex $vertices {
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock]} {
      error "$clock reaches $pin with no rising edge"
    }
    set sum [expr {$sum + [tcl::mathfunc::max {*}[dict values [dict get $found $clock]]]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $vertices]}]]
}

# The virtual clock of channel N's ports, named CLOCK_phy, with the mean arrival of clk_chN at the
# partition's registers as its latency. Returns its name.
# Where the partition is linked as its netlist (flat timing), its registers are in the session and
# the mean is measured on them directly. (The mean over the cells that its clock pin drives, plus
# the view's mean from the pin, read 16.1 ps late at FF on T10V: one of the two cells sits far
# along the pin's net.)
proc channel_port_latency {clock channel} {
  set instance u_chan$channel
  if {[get_property [get_cells $instance] is_hierarchical]} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
      error "channel_port_latency: $clock is measured at [dict size $means] corners, not one"
    }
    foreach pin [dict keys $pins] {
      if {![string match $instance/* [get_full_name $pin]]} {
        error "channel_port_latency: $clock reaches [get_full_name $pin], outside $instance"
      }
    }
    return [sta::time_sta_ui [lindex [dict values $means] 0]]
  }
  return [expr {[clock_pin_arrival $clock $instance/clk_ch] \
    + [partition_register_arrival clk_ch [channel_view_corner]]}]
}

proc channel_port_clock {clock period setup_uncertainty hold_uncertainty} {
  set channel [string index $clock end]
  set latency [channel_port_latency $clock $channel]
  set name ${clock}_phy
  create_clock -name $name -period $period
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
  set_clock_latency $latency [get_clocks $name]
  puts [format "%s: latency %.1f ps, the mean arrival of %s at partition %s's registers" $name $latency $clock $channel]
  return $name
}

# A budget against a channel's virtual clock: the -max always, and the -min only with one corner
# loaded, since with several the latency is the slow corner's and would hide hold misses.
proc channel_budget {direction port_clock budget ports} {
  set_${direction}_delay -clock $port_clock -max $budget $ports
  if {[channel_session_role] ne "several"} {
    set_${direction}_delay -clock $port_clock -min 0 $ports
  }
}
