# Both corners in one session, so that hold is repaired at the fast one as well. Setup and
# hold are reported from one corner a session afterwards.
proc read_repair_libraries {} {
  define_corners ss ff
  foreach corner {ss ff} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs [string toupper $corner]] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# setup and hold by capturing clock, clock latency and skew, and the worst paths
proc report_slack_by_clock {channel side} {
  set worst {}
  set total {}
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set clock [clock_of $end]
    set slack [$end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [clock_of $end]
    dict incr failing $clock
    dict set total $clock [expr {([dict exists $total $clock] ? [dict get $total $clock] : 0) + [$end slack]}]
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach clock [lsort [dict keys $worst]] {
    set line [format "%-6s %-10s %10.1f %12.1f %9d" $check $clock [sta::time_sta_ui [dict get $worst $clock]] \
      [sta::time_sta_ui [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0}]] \
      [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]]
    puts $channel $line
    puts $line
  }
}

# latency of every register clock pin, midway between early and late, as the sign-off SDC measures it
proc report_latency_by_clock {channel} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        lappend times [sta::time_sta_ui $time]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
    puts $channel $line
    puts $line
  }
}

proc report_stage_timing {prefix} {
  set channel [open $prefix.rpt w]
  puts $channel [format "%-6s %-10s %10s %12s %9s" check clock "WNS (ps)" "TNS (ps)" failing]
  report_slack_by_clock $channel max
  report_slack_by_clock $channel min
  puts $channel ""
  puts $channel [format "%-10s %7s %8s %8s %8s %8s" clock sinks "min" "mean" "max" "spread"]
  report_latency_by_clock $channel
  close $channel

  report_clock_skew -setup -digits 1 >> $prefix.rpt
  report_clock_skew -hold -digits 1 >> $prefix.rpt
  report_clock_latency -digits 1 >> $prefix.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > ${prefix}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} >> ${prefix}_paths.rpt
}
