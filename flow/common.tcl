source flow/platform.tcl
set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set_thread_count $::env(FLOW_THREADS)

# the partition's abstract and views, for the top
set block_lefs {}
if {$level ne "rdc_chan"} {
  set block_lefs build/rdc_chan/views/rdc_chan.lef
}
proc block_libs {corner} {
  if {$::level eq "rdc_chan"} {
    return {}
  }
  return [list build/rdc_chan/views/rdc_chan_[string tolower $corner].lib]
}

proc read_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner] $::macro_libs [block_libs $corner]] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc define_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc stage_done {name} {
  write_db $::out/$name.odb
  puts "$name: [llength [[ord::get_db_block] getInsts]] instances"
}

proc clock_of {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_name $clock]
}

# worst and total negative setup slack by capturing clock, and the worst paths
proc report_timing_summary {prefix} {
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} > ${prefix}_paths.rpt
  set worst {}
  set total {}
  set failing {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set clock [clock_of $end]
    set slack [$end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [clock_of $end]
    dict incr failing $clock
    if {![dict exists $total $clock]} {
      dict set total $clock 0
    }
    dict set total $clock [expr {[dict get $total $clock] + [$end slack]}]
  }
  set file [open ${prefix}_summary.rpt w]
  puts $file [format "%-12s %10s %12s %9s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [dict keys $worst]] {
    if {![dict exists $total $clock]} {
      dict set total $clock 0
      dict set failing $clock 0
    }
    set line [format "%-12s %10.1f %12.1f %9d" $clock [sta::time_sta_ui [dict get $worst $clock]] \
      [sta::time_sta_ui [dict get $total $clock]] [dict get $failing $clock]]
    puts $file $line
    puts $line
  }
  close $file
}

# cells by kind and threshold flavour
proc report_cell_mix {file} {
  set counts [dict create]
  foreach kind {cells flops clock_gates buffers ties taps logic macros L R SL} {
    dict set counts $kind 0
  }
  set block [ord::get_db_block]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
    set master [$master getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
    switch -glob $master {
      DFF* - SDF* { dict incr counts flops }
      ICG* { dict incr counts clock_gates }
      BUF* - HB* { dict incr counts buffers }
      TIE* { dict incr counts ties }
      TAPCELL* { dict incr counts taps }
      default { dict incr counts logic }
    }
  }
  set channel [open $file w]
  dict for {kind count} $counts {
    puts $channel [format "%-12s %d" $kind $count]
  }
  set placed [expr {[dict get $counts cells] - [dict get $counts taps]}]
  puts $channel [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $placed)}]]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $microns / $microns}]
  puts $channel [format "%-12s %.0f" cell_um2 $cell_area]
  puts $channel [format "%-12s %.0f" macro_um2 $macro_area]
  puts $channel [format "%-12s %.0f" core_um2 $core_area]
  puts $channel [format "%-12s %.1f" util_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $channel
}
