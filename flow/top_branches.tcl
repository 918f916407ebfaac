# clk_core branches of the top: the regional gates, the ungated branch and the SRAM branches.
# A partition counts by its pin plus the clk_core insertion that its view gives.
set_propagated_clock [all_clocks]
set insertion [dict create ss [partition_insertion ss] ff [partition_insertion ff]]
puts "branches: partition clk_core insertion [dict get $insertion ss] ps at ss, [dict get $insertion ff] ps at ff"
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set branch_roots [concat [trunk_gates] [list [$block findInst clk_free_branch]]]
foreach inst [$block getInsts] {
  if {[regexp {^clk_.*_sram$} [$inst getName]]} {
    lappend branch_roots $inst
  }
}
proc branch_times {corner} {
  global block branch_roots insertion
  set owner [dict create]
  foreach root $branch_roots {
    set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
    set nets [list [[$root findITerm $output] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      dict set owner [$net getName] $root
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  set sums [dict create]
  set measured [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $owner [$net getName]]} continue
    set time [sta::time_sta_ui [dict get $corners $corner]]
    if {[[[$iterm getInst] getMaster] getName] eq "rdc_chan"} {
      set time [expr {$time + [dict get $insertion $corner]}]
    }
    dict lappend sums [dict get $owner [$net getName]] $time
    dict set measured $iterm 1
  }

  # an SRAM clock pin without a check against its clock, such as the tag memory's write clock,
  # is measured at the pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_128x64}} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $measured $iterm] || ![dict exists $owner [$net getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk_core $corner]} continue
      dict lappend sums [dict get $owner [$net getName]] [sta::time_sta_ui [dict get $times clk_core $corner]]
    }
  }
  return $sums
}

proc branch_means {} {
  set means [dict create]
  dict for {root times} [branch_times ss] {
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc branch_latest {} {
  set latest [dict create]
  dict for {root times} [branch_times ss] {
    dict set latest $root [tcl::mathfunc::max {*}$times]
  }
  return $latest
}

# Register clock pins at the slow corner by the cell that drives their net. A driver whose net
# also clocks a gate or an SRAM is left out, since a delay ahead of it would move that too.
proc leaf_means {} {
  set times [dict create]
  set mixed [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $mixed $driver]} continue
    if {![dict exists $times $driver]} {
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$other isInputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
          dict set mixed $driver 1
        }
      }
      if {[dict exists $mixed $driver]} continue
    }
    dict lappend times $driver [sta::time_sta_ui [dict get $corners ss]]
  }
  set means [dict create]
  dict for {driver values} $times {
    dict set means $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# clk_core latency by branch and corner, partitions with their view's insertion
proc report_branches {file} {
  set channel [open $file w]
  puts $channel [format "%-44s %-6s %6s %8s %8s %8s %8s" branch corner sinks min mean max spread]
  foreach corner {ss ff} {
    set all {}
    dict for {root times} [branch_times $corner] {
      lappend all {*}$times
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $channel [format "%-44s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [$root getName] $corner [llength $times] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $channel [format "%-44s %-6s %6d %8.1f %8.1f %8.1f %8.1f" "all sinks" $corner [llength $all] \
      $low [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
  }

  # channel clocks from the top pin, the partition's insertion from its view added
  puts $channel ""
  puts $channel [format "%-10s %-6s %8s %10s %8s" clock corner pin insertion total]
  set latencies [::clock_arrival::latencies]
  foreach corner {ss ff} {
    set insertion [partition_insertion $corner clk_ch]
    foreach channel_index {0 1 2 3} {
      set clock clk_ch$channel_index
      if {![dict exists $latencies $clock]} continue
      dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        puts $channel [format "%-10s %-6s %8.1f %10.1f %8.1f" $clock $corner $time $insertion [expr {$time + $insertion}]]
      }
    }
  }
  close $channel
}

