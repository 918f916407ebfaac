set step $::env(FLAT_STEP)
set out $::env(FLAT_OUT)
file mkdir $out

# report over every session, against the top timed with the partitions' views (tclsh)
if {$step eq "collate"} {
  proc lines {file} {
    if {![file exists $file]} {
      return {}
    }
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    return [split $text \n]
  }

  set report [open $out/flat_timing.rpt w]
  puts $report "inputs: $::env(FLAT_INPUTS)"
  puts $report ""
  puts $report [format "%-6s %-6s %-6s %-5s %8s" step mode corner result seconds]
  set verdict PASS
  set reasons {}
  set figures {}
  foreach step {flat views} {
    foreach mode {func shift} {
      foreach corner {SS TT FF} {
        set session $out/$step/$mode/$corner
        set result [lines $session/result]
        set seconds [lindex [lines $session/seconds] 0]
        puts $report [format "%-6s %-6s %-6s %-5s %8s" $step $mode $corner [lindex $result 0] $seconds]
        if {$step eq "flat" && [lindex $result 0] ne "PASS"} {
          set verdict FAIL
          if {![llength $result]} {
            lappend result FAIL "no result"
          }
          foreach reason [lrange $result 1 end] {
            lappend reasons "$mode $corner: $reason"
          }
        }
        foreach line [lines $session/summary.tsv] {
          set fields [split $line \t]
          dict set figures $step $mode $corner [lrange $fields 0 end-3] [lrange $fields end-2 end]
        }
      }
    }
  }

  puts $report ""
  puts $report "slack by capturing clock (ps); difference = flat WNS - views WNS"
  puts $report [format "%-6s %-6s %-6s %-9s %9s %11s %7s %9s %7s %10s" mode corner check clock \
    "WNS" "TNS" failing "views WNS" failing difference]
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      if {![dict exists $figures flat $mode $corner]} continue
      dict for {key values} [dict get $figures flat $mode $corner] {
        lassign $key kind check clock
        if {$kind ne "slack"} continue
        lassign $values wns tns failing
        set view_wns "-"
        set view_failing "-"
        set difference "not known"
        if {[dict exists $figures views $mode $corner $key]} {
          lassign [dict get $figures views $mode $corner $key] view_wns - view_failing
          set difference [format %.1f [expr {$wns - $view_wns}]]
        }
        puts $report [format "%-6s %-6s %-6s %-9s %9s %11s %7s %9s %7s %10s" $mode $corner $check $clock \
          $wns $tns $failing $view_wns $view_failing $difference]
      }
    }
  }

  puts $report ""
  puts $report "paths across partition boundaries (ps), worst endpoint paths through a partition pin"
  puts $report [format "%-6s %-6s %-6s %-8s %-8s %9s %7s %7s %9s %10s" mode corner check from to \
    WNS paths failing "views WNS" difference]
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      if {![dict exists $figures flat $mode $corner]} continue
      dict for {key values} [dict get $figures flat $mode $corner] {
        lassign $key kind check from to
        if {$kind ne "crossing"} continue
        lassign $values wns paths failing
        set view_wns "-"
        set difference "not known"
        if {[dict exists $figures views $mode $corner $key]} {
          set view_wns [lindex [dict get $figures views $mode $corner $key] 0]
          set difference [format %.1f [expr {$wns - $view_wns}]]
        }
        puts $report [format "%-6s %-6s %-6s %-8s %-8s %9s %7s %7s %9s %10s" $mode $corner $check $from $to \
          $wns $paths $failing $view_wns $difference]
      }
    }
  }

  puts $report ""
  puts $report $verdict
  foreach reason $reasons {
    puts $report "  $reason"
  }
  close $report
  puts [join [lines $out/flat_timing.rpt] \n]
  exit [expr {$verdict ne "PASS"}]
}

source flow/platform.tcl

# netlist and estimated parasitics from a flow database (openroad)
if {$step eq "export"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
  }
  if {[info exists ::env(FLAT_VIEW_LIB)]} {
    read_liberty $::env(FLAT_VIEW_LIB)
  }
  read_db $::env(FLAT_ODB)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
  if {[info exists ::env(FLAT_SPEF)]} {
    source $platform_dir/setRC.tcl
    source flow/$::env(FLAT_LEVEL)/cts.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set view [expr {$step eq "views"}]
set started [clock milliseconds]
set problems {}
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

proc elapsed {} {
  expr {([clock milliseconds] - $::started) / 1000.0}
}

proc write_result {} {
  set channel [open $::out/result w]
  puts $channel [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  foreach text $::problems {
    puts $channel $text
  }
  close $channel
}

proc add_partition_roots {command args} {
  set name [lindex $args [lsearch -exact $args -name]+1]
  if {[dict exists $::partition_roots $name]} {
    lset args end [concat [lindex $args end] [dict get $::partition_roots $name]]
  }
  uplevel 1 [list $command {*}$args]
}

# The timer splits a SPEF's hierarchical names at its own path divider, so each file is read
# with the divider that it declares.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc fail {text} {
  lappend ::problems $text
  puts "FAIL  $text"
}

# inputs
# Every message while the design, parasitics and constraints are read goes to read.log, and any
# warning there fails the run, because the timer reads on past a missing module, pin or net.
suppress_msg 1212
log_begin $out/read.log
set read_error [catch {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  if {$view} {
    read_liberty $::env(FLAT_VIEW_LIB)
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {!$view} {
    read_verilog $::env(FLAT_CHAN_NETLIST)
  }
  link_design rdc_top
  set partitions [lsort [lmap cell [get_cells * -filter "ref_name == rdc_chan"] {get_full_name $cell}]]
  if {![llength $partitions]} {
    error "no instance of rdc_chan in the top's netlist"
  }
  foreach instance $partitions {
    if {$view == [get_property [get_cells $instance] is_hierarchical]} {
      fail "$instance is not linked to the partition's [expr {$view ? "view" : "netlist"}]"
    }
  }

  # The top's parasitics must be read ahead of the partitions'. Read the other way round, a net
  # that crosses a boundary keeps only the half on its driver's side.
  read_parasitics $::env(FLAT_TOP_SPEF)
  if {!$view} {
    set spefs $::env(FLAT_CHAN_SPEFS)
    foreach instance $partitions {
      if {![dict exists $spefs $instance]} {
        fail "$instance has no parasitics given"
        continue
      }
      read_parasitics [dict get $spefs $instance] -path $instance
    }
    foreach instance [dict keys $spefs] {
      if {$instance ni $partitions} {
        fail "parasitics given for $instance, which the top's netlist lacks"
      }
    }
  }

  # Before the top's tree is built its clocks are ideal. Each partition clock pin's loads then
  # become further sources of the same clock, so the partition's own tree is timed from an ideal
  # edge at its pins, as its views assume, and the top's unbuffered clock nets are left out.
  set partition_roots {}
  if {$::env(FLAT_TOP_TREE)} {
    set ::clock_tree_built 1
  } elseif {!$view} {
    foreach instance $partitions {
      regexp {(\d+)$} $instance -> channel
      foreach {port clock} [list clk_core clk_core clk_ch clk_ch$channel] {
        set roots [get_pins -of_objects [get_nets $instance/$port] -filter "direction == input"]
        make_net $instance/${port}_ideal
        foreach pin $roots {
          disconnect_pin $instance/$port $pin
          connect_pin $instance/${port}_ideal $pin
        }
        dict lappend partition_roots $clock {*}$roots
      }
    }
    foreach command {create_clock create_generated_clock} {
      rename ::sta::$command ::sta::${command}_at_ports
      catch {rename ::$command {}}
      foreach alias [list ::sta::$command ::$command] {
        interp alias {} $alias {} add_partition_roots ::sta::${command}_at_ports
      }
    }
  }
  # The port budgets count from the mean clock arrival at registers, which the SDC's helper finds
  # without macros (SRAMs, and partitions read as views) only where openroad's database names
  # them. sta has none, so these commands name the same masters for it.
  set ::block_masters [concat fakeram7_64x256 fakeregfile_128x64 [expr {$view ? "rdc_chan" : ""}]]
  namespace eval ::ord {
    proc get_db {} { return ::ord::database }
    proc database {method} { return ::ord::library }
    proc library {method} { lmap name $::block_masters { set name ::ord::master_$name } }
    proc master {name method} { expr {$method eq "isBlock" ? 1 : $name} }
  }
  foreach name $::block_masters {
    interp alias {} ::ord::master_$name {} ::ord::master $name
  }
  read_sdc constraints/rdc_top.$mode.sdc
} read_message]
log_end
if {$read_error} {
  fail "inputs not read: $read_message"
  write_result
  exit 1
}
set channel [open $out/read.log]
set unread [llength [lsearch -all -regexp [split [read $channel] \n] {^(Warning|Error)}]]
close $channel
if {$unread} {
  fail "$unread warnings or errors while reading (read.log)"
}
puts [format "read in %.0f s" [elapsed]]

dict for {clock roots} $partition_roots {
  set_propagated_clock $roots
}

# partition crossings
# The top's constraints bound only its own crossings, and its views hide the partitions' inner
# clk_core to clk_ch paths (request FIFO words, configuration handshake). Flat, those paths get the
# partition's own bound, on the channel clock of each instance.
if {!$view} {
  foreach instance $partitions {
    regexp {(\d+)$} $instance -> channel
    set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ch$channel]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ch$channel]
  }
}

# parasitic annotation
# Drivers with no load (the tree's dummy loads, unread inputs) have no net to annotate.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set section ""
set unannotated {}
set partial {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set loaded 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      set loaded [expr {$loaded || [$edges has_next]}]
      $edges finish
    }
    if {$section eq "none" && $loaded} {
      lappend unannotated $name
    } elseif {$section eq "partial"} {
      lappend partial $name
    }
  }
}
close $channel
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets have no parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets miss parasitics to some loads, first [lrange $partial 0 4]"
}
puts [format "annotation checked at %.0f s" [elapsed]]

# setup and hold by capturing clock
proc capture_clock {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_full_name $clock]
}

set summary [open $out/summary.tsv w]
foreach {check side} {setup max hold min} {
  set worst {}
  set total {}
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set clock [capture_clock $end]
    set slack [$end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
      dict set total $clock 0.0
      dict set failing $clock 0
    }
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$end slack]
    if {$slack >= 0} continue
    set clock [capture_clock $end]
    dict incr failing $clock
    dict set total $clock [expr {[dict get $total $clock] + $slack}]
  }
  foreach clock [lsort [dict keys $worst]] {
    set wns [sta::time_sta_ui [dict get $worst $clock]]
    puts $summary [join [list slack $check $clock [format %.1f $wns] \
      [format %.1f [sta::time_sta_ui [dict get $total $clock]]] [dict get $failing $clock]] \t]
    if {[dict get $failing $clock]} {
      fail [format "%s %s WNS %.1f ps, %d endpoints" $check $clock $wns [dict get $failing $clock]]
    }
  }
}
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {cap slew} -digits 1 \
  -format full_clock_expanded > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {cap slew} -digits 1 \
  -format full_clock_expanded >> $out/worst_paths.rpt
puts [format "slack by clock at %.0f s" [elapsed]]

# paths across partition boundaries
proc side_of {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

file delete $out/boundary_paths.rpt
set boundary {}
foreach instance $partitions {
  lappend boundary {*}[get_pins $instance/*]
}
set crossings {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5000 -endpoint_path_count 1]
  foreach end $ends {
    set key [list $check [side_of [get_property $end startpoint]] [side_of [$end pin]]]
    set slack [$end slack]
    if {![dict exists $crossings $key]} {
      dict set crossings $key [list $slack 0 0]
    }
    lassign [dict get $crossings $key] worst count failing
    dict set crossings $key [list [expr {min($worst, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
  }
  report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {cap slew} -digits 1 -format full_clock_expanded >> $out/boundary_paths.rpt
}
dict for {key figures} $crossings {
  lassign $figures worst count failing
  puts $summary [join [list crossing {*}$key [format %.1f [sta::time_sta_ui $worst]] $count $failing] \t]
}
close $summary
puts [format "boundary paths at %.0f s" [elapsed]]

# Clock insertion at each partition's registers, timed flat from the top's clock ports: the
# nominal latency of the rising edge, midway between early and late arrival, at the clock pins
# of the partition's rising-edge flops (the sinks that the partition's own clock tree check
# counts), by the partition pin that the clock enters by. The top's clock tree check reads it
# (scripts/clock_tree_check.tcl). Adding the partition's own insertion to the arrival at its
# pin counts the partition's input driver as well as the top's driver of the same net. Only in
# func mode: in shift the channel and core clocks reach no register (scan_mode selects scan_clk),
# and the check reads no insertion there.
if {!$view && $mode eq "func"} {
  set insertion [open $out/insertion.tsv w]
  foreach instance $partitions {
    regexp {(\d+)$} $instance -> channel
    foreach {pin clock} [list clk_core clk_core clk_ch clk_ch$channel] {
      if {![llength [get_clocks -quiet $clock]]} continue
      set count 0
      set low ""
      set high ""
      set sum 0.0
      foreach sink [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $sink]
        if {![string match $instance/* $name]} continue
        if {![regexp {^(DFFH|SDFH)} [get_property [get_cells -of_objects $sink] ref_name]]} continue
        set early [get_property $sink arrival_min_rise]
        set late [get_property $sink arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] \
            || abs($early) > 1e6 || abs($late) > 1e6} {
          fail "no rising-edge arrival of $clock at $name"
          continue
        }
        set time [expr {($early + $late) / 2.0}]
        incr count
        set sum [expr {$sum + $time}]
        set low [expr {$low eq "" ? $time : min($low, $time)}]
        set high [expr {$high eq "" ? $time : max($high, $time)}]
      }
      if {!$count} {
        fail "no register of $instance clocked by $clock"
        continue
      }
      puts $insertion [join [list $instance $pin $clock $count [format %.1f $low] [format %.1f [expr {$sum / $count}]] \
        [format %.1f $high]] \t]
    }
  }
  close $insertion
  puts [format "partition clock insertion at %.0f s" [elapsed]]
}

set channel [open $out/seconds w]
puts $channel [format %.0f [elapsed]]
close $channel
write_result
exit [expr {[llength $problems] > 0}]
