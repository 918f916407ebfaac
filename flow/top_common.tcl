# Both corners in one session, the partition's views included, so that hold is repaired at
# the fast corner as well.
proc read_top_repair_libraries {} {
  define_corners ss ff
  foreach corner {ss ff} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs [string toupper $corner]] $::macro_libs [block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# The partition's insertion from a clock pin at a corner, midway between its view's shortest and
# longest clock tree paths to a register, as the sign-off latency is midway between early and late.
proc partition_insertion {corner {clock clk_core}} {
  set channel [open [lindex [block_libs $corner] 0]]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "no $clock pin in the $corner view"
  }
  set text [string range $text $start end]
  # The view tabulates the insertion over the pin's slew, read here at the 15 ps that the
  # repeater beside each partition pin gives.
  set slew 15.0
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;"
    append pattern {\s*cell_rise\(clock_transition\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}
    if {![regexp $pattern $text -> index values]} {
      error "no $clock $side clock tree path in the $corner view"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set i [expr {[lindex $index 1] < $slew ? 1 : 0}]
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    set time($side) [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {($time(min) + $time(max)) / 2}]
}

# regional gates of the trunk, by name
proc trunk_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_clocks\.} [$inst getName]]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Channel ports
# The constraints count channel ports from a virtual clock at the mean arrival of clk_chN at the
# partition's registers, and with several corners loaded, as here, they check only setup against
# the slow corner's figure. Repair also needs their hold, so these ports get a hold budget from the
# partition's clk_ch pin plus its registers' mean arrival at the fast corner.
proc count_channel_ports_from_partitions {} {
  set early [partition_register_arrival clk_ch ff]
  foreach channel {0 1 2 3} {
    set clock clk_ch$channel
    set reference [list -clock $clock -reference_pin [get_pins u_chan$channel/clk_ch] -add_delay]
    set scan_in {}
    set scan_out {}
    for {set chain [expr {6 * $channel + 1}]} {$chain < 6 * $channel + 6} {incr chain} {
      lappend scan_in [get_ports scan_in\[$chain\]]
      lappend scan_out [get_ports scan_out\[$chain\]]
    }
    set_input_delay {*}$reference -min $early [concat [get_ports ch${channel}_rd_*] [get_ports ch${channel}_cmd_credit] $scan_in]
    set_output_delay {*}$reference -min [expr {-$early}] [concat [get_ports [list ch${channel}_cmd_valid ch${channel}_cmd_data*]] $scan_out]
  }
  puts [format "channel ports: hold counted from the partitions' clk_ch pins plus %.1f ps" $early]
}
