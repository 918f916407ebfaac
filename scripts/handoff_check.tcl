source flow/platform.tcl
set step $::env(HANDOFF_STEP)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set package $::env(HANDOFF_PACKAGE)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
set problems {}

proc fail {text} {
  lappend ::problems $text
  puts "FAIL  $text"
}

proc finish {} {
  set channel [open $::out w]
  puts $channel [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  foreach text $::problems {
    puts $channel $text
  }
  close $channel
  exit [expr {[llength $::problems] > 0}]
}

proc read_corner_libraries {corner} {
  foreach lib [concat [cell_libs $corner] $::macro_libs] {
    if {[string match *_SEQ_* $lib]} {
      set lib $::env(HANDOFF_SEQ_DIR)/[file tail $lib]
    }
    read_liberty $lib
  }
}

proc read_parasitics {file} {
  set channel [open $file]
  set divider /
  for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# Every message while the inputs are read goes to a log, and a warning there fails the check,
# because the timer reads on past a missing cell, pin or net.
proc read_checked {log script} {
  log_begin $log
  set failed [catch {uplevel #0 $script} message]
  log_end
  if {$failed} {
    fail "inputs not read: $message"
    finish
  }
  set channel [open $log]
  set warnings [lsearch -all -inline -regexp [split [read $channel] \n] {^(Warning|Error|\[WARNING|\[ERROR)}]
  close $channel
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings while reading ($log), first: [lindex $warnings 0]"
  }
}

# worst setup and hold slack of the paths from each input and to each output, in ps
proc write_port_slack {file} {
  set channel [open $file w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
      [get_ports *]] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst untimed
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "untimed" || $slack < $worst} {
          set worst [format %.3f $slack]
        }
      }
      lappend slacks $worst
    }
    puts $channel [join [list [get_full_name $port] $direction {*}$slacks] \t]
  }
  close $channel
}

suppress_msg 1212
set lower [string tolower $corner]
set ::rdc_corner $lower

# the package's constraints on its netlist and parasitics, as sign-off times them
if {$step eq "timing"} {
  set mode $::env(HANDOFF_MODE)
  read_checked [file rootname $out].read.log {
    read_corner_libraries $corner
    if {$level eq "rdc_top"} {
      read_liberty $package/rdc_chan/rdc_chan_$lower.lib
    }
    read_verilog $package/$level/$level.v
    link_design $level
    read_sdc $package/$level/$level.$mode.sdc
    read_parasitics $package/$level/${level}_$lower.spef
  }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Drivers with no load (the tree's dummy loads, unread inputs) have no net to annotate.
  report_parasitic_annotation -report_unannotated > [file rootname $out].annotation.rpt
  set channel [open [file rootname $out].annotation.rpt]
  set section ""
  set unannotated 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set loaded [expr {$section eq "partial"}]
      foreach vertex [[sta::find_pin $name] vertices] {
        set edges [$vertex out_edge_iterator]
        set loaded [expr {$loaded || [$edges has_next]}]
        $edges finish
      }
      incr unannotated $loaded
    }
  }
  close $channel
  if {$unannotated} {
    fail "$unannotated loaded nets lack parasitics"
  }

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_checks -path_delay max -format full_clock_expanded -digits 1 > [file rootname $out].paths.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 1 >> [file rootname $out].paths.rpt
  puts [format "%s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner $setup $hold]
  if {[info exists ::env(HANDOFF_PORTS)]} {
    write_port_slack $::env(HANDOFF_PORTS)
  }
  set channel [open [file rootname $out].tsv w]
  puts $channel [join [list $level $mode $corner [format %.3f $setup] [format %.3f $hold]] \t]
  close $channel
  finish
}

# The owner's reading: the top's abstract and timing view under a netlist of its own, timed against
# the port budgets. Every port that the package's netlist times must be timed here too and meet its
# budget. A view abstracts its paths, so its port slack is compared with the netlist's and the
# largest difference reported, except at the raw resets, which the netlist bounds by a maximum
# delay alone.
if {$step eq "owner"} {
  read_checked [file rootname $out].read.log {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $package/rdc_top/rdc_top.lef
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib
    read_liberty $package/rdc_top/rdc_top_$lower.lib
    read_verilog $::env(HANDOFF_SHELL)
    link_design rdc_top_owner
    read_sdc $package/rdc_top/rdc_top.budgets.sdc
  }
  set viewless {}
  foreach pin [get_pins u_rdc_top/*] {
    if {[get_property $pin lib_pin_name] eq ""} {
      lappend viewless [get_full_name $pin]
    }
  }
  if {[llength $viewless]} {
    fail "[llength $viewless] pins of the abstract have no port in the timing view, first [lrange $viewless 0 4]"
  }
  write_port_slack [file rootname $out].ports.tsv

  set bounded {}
  set channel [open $package/rdc_top/rdc_top.budgets.sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[string match set_max_delay* $line]} {
      foreach {- port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
        dict set bounded $port 1
      }
    }
  }

  set spread {setup {0.0 -} hold {0.0 -}}
  set netlist {}
  set channel [open $::env(HANDOFF_PORTS)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] port direction setup hold
    dict set netlist $port [list $setup $hold]
  }
  close $channel
  set channel [open [file rootname $out].ports.tsv]
  set compared 0
  set worst {setup {} hold {}}
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] port direction setup hold
    if {![dict exists $netlist $port]} {
      fail "$port is not a port of the package's netlist"
      continue
    }
    foreach check {setup hold} view [list $setup $hold] flat [dict get $netlist $port] {
      if {$flat eq "untimed"} continue
      if {$view eq "untimed"} {
        fail "$check of $port is not timed through the views"
        continue
      }
      incr compared
      if {[dict get $worst $check] eq "" || $view < [lindex [dict get $worst $check] 1]} {
        dict set worst $check [list $port $view $flat]
      }
      if {$view < 0} {
        fail [format "%s of %s misses its budget by %.1f ps" $check $port [expr {-$view}]]
      }
      if {![dict exists $bounded $port] && abs($view - $flat) > abs([lindex [dict get $spread $check] 0])} {
        dict set spread $check [list [expr {$view - $flat}] $port]
      }
    }
    dict unset netlist $port
  }
  close $channel
  foreach port [dict keys $netlist] {
    fail "$port of the package's netlist is missing from the views"
  }
  dict for {check figures} $worst {
    lassign $figures port view flat
    puts [format "worst %s: %s, %.1f ps through the views, %.1f ps in the netlist" $check $port $view $flat]
  }
  dict for {check figures} $spread {
    puts [format "largest %s difference, views less netlist: %.1f ps at %s" $check {*}$figures]
  }
  puts "$compared port checks compared"
  if {!$compared} {
    fail "no port was timed"
  }
  finish
}

error "unknown step $step"
