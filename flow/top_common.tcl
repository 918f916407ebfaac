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

# the partition's clk_core insertion at a corner, from its view's clock tree path
proc partition_insertion {corner} {
  set channel [open [lindex [block_libs $corner] 0]]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    set start [string first {pin (clk_core)} $text]
  }
  if {$start < 0} {
    error "no clk_core pin in the $corner view"
  }
  set text [string range $text $start end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text -> rise]} {
    error "no clk_core clock tree path in the $corner view"
  }
  return $rise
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
