# branch balance
# Every branch is measured at the slow corner by the mean latency of its sinks, a partition by
# its pin plus the insertion that its view gives. Buffers go ahead of each early branch's root.
set_propagated_clock [all_clocks]
set insertion [partition_insertion ss]
puts "balance: partition clk_core insertion $insertion ps at ss"
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set branch_roots [concat [trunk_gates] [list [$block findInst clk_free_branch]]]
foreach inst [$block getInsts] {
  if {[regexp {^clk_.*_sram$} [$inst getName]]} {
    lappend branch_roots $inst
  }
}
proc branch_means {} {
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
    set time [sta::time_sta_ui [dict get $corners ss]]
    if {[[[$iterm getInst] getMaster] getName] eq "rdc_chan"} {
      set time [expr {$time + $insertion}]
    }
    dict lappend sums [dict get $owner [$net getName]] $time
    dict set measured $iterm 1
  }

  # an SRAM clock pin without a check against its clock, such as the tag memory's write clock,
  # is measured at the pin
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $measured $iterm] || ![dict exists $owner [$net getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk_core ss]} continue
      dict lappend sums [dict get $owner [$net getName]] [sta::time_sta_ui [dict get $times clk_core ss]]
    }
  }
  set means [dict create]
  dict for {root times} $sums {
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# The target is set once, by the latest branch within the limit. A regional gate's SRAM branch
# hangs below the gate, so the gates are balanced first and the SRAM branches after them.
proc pad_branch {root count} {
  global heads pad_count balance_cell microns
  if {![dict exists $heads $root]} {
    set input [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
    dict set heads $root [get_pins [$root getName]/$input]
  }
  lassign [$root getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clk_balance_$pad_count
    set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [dict get $heads $root] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name $name -net_name ${name}_net]
    dict set heads $root [get_pins [get_full_name $buffer]/A]
    incr pad_count
  }
}

set unit 15.0
set heads [dict create]
set pad_count 0
set means [branch_means]
set within [lmap mean [dict values $means] {expr {$mean <= $balance_limit ? $mean : [continue]}}]
set target [expr {[llength $within] ? [tcl::mathfunc::max {*}$within] : $balance_limit}]
dict for {root mean} $means {
  puts [format "balance: %-44s %7.1f ps before" [$root getName] $mean]
}
puts [format "balance: target %.1f ps" $target]
foreach phase {gates srams} {
  set previous {}
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set gains {}
    dict for {root mean} $means {
      if {[dict exists $previous $root]} {
        lassign [dict get $previous $root] before count
        lappend gains [expr {($mean - $before) / $count}]
      }
    }
    if {[llength $gains]} {
      set unit [expr {max(2.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
    set previous [dict create]
    dict for {root mean} $means {
      set sram [regexp {_sram$} [$root getName]]
      if {($phase eq "srams") != $sram} continue
      set deficit [expr {$target - $mean}]
      if {$deficit < $balance_tolerance} continue
      set count [expr {max(1, int($deficit / $unit))}]
      dict set previous $root [list $mean $count]
      pad_branch $root $count
    }
    if {![dict size $previous]} break
    estimate_parasitics -placement
    set means [branch_means]
    puts [format "balance: %s round %d, %d branches padded, %.1f ps a buffer" $phase $round [dict size $previous] $unit]
  }
}
dict for {root mean} $means {
  puts [format "balance: %-44s %7.1f ps after" [$root getName] $mean]
}
puts "balance: $pad_count buffers ahead of the branches"
