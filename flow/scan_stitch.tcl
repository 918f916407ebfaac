source flow/common.tcl

read_libraries SS
read_db $out/place.odb
set block [ord::get_db_block]

# chains by clock, each at most this long
set chain_clocks {clk_core clk_ch clk_ch clk_ch clk_ch clk_ch}
set chain_limit 4000

# flops by clock, traced from the clock pins through clock gates and buffers
set domain [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        dict lappend domain $clock $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
set traced 0
foreach {clock flops} $domain {
  incr traced [llength $flops]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {$traced != $all_flops} {
  error "scan stitch: $traced of $all_flops flops traced to a clock pin"
}

# A chain must never end on the first stage of a synchronizer, so each first stage is
# followed by its own second stage, which it already drives. Synthesis numbers a synchronizer's
# flops as one vector, so the stages are told apart by what drives each D.
proc driving_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
set first_stages [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*_sync)\.stage} [$inst getName] -> prefix]} continue
  set previous [driving_flop $inst]
  if {$previous ne "NULL" && [string match $prefix.stage* [$previous getName]]} {
    dict set second_stages $previous $inst
  } else {
    dict set first_stages $inst 1
  }
}
proc first_stage {inst} {
  dict exists $::first_stages $inst
}
proc second_stage {inst} {
  if {[dict exists $::second_stages $inst]} {
    return [dict get $::second_stages $inst]
  }
  return NULL
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages, [dict size $second_stages] followed by a second"

# Each clock's flops are split into bands of whole rows with equal counts, and every band is
# walked along its rows, turning at each row end and starting from the east side by the scan pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set located {}
  foreach inst [dict get $domain $clock] {
    lassign [$inst getLocation] x y
    lappend located [list [expr {$y / $row_height}] $x $inst]
  }
  set located [lsort -integer -index 1 $located]
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $located $first $last]
    set first_row [lindex $members 0 0]
    set order {}
    set row_flops {}
    set row $first_row
    foreach member [concat $members [list {-1 0 {}}]] {
      lassign $member member_row x inst
      if {$member_row != $row} {
        if {($row - $first_row) % 2 == 0} {
          set row_flops [lreverse $row_flops]
        }
        lappend order {*}$row_flops
        set row_flops {}
        set row $member_row
      }
      lappend row_flops $inst
    }

    set placed [dict create]
    set chain {}
    foreach inst $order {
      if {[dict exists $placed $inst]} continue
      lappend chain $inst
      dict set placed $inst 1
      if {[first_stage $inst]} {
        set next [second_stage $inst]
        if {$next ne "NULL" && $next in $order && ![dict exists $placed $next]} {
          lappend chain $next
          dict set placed $next 1
        }
      }
    }
    while {[first_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if {[llength $chain] > $chain_limit} {
      error "scan stitch: chain of $clock holds [llength $chain] flops"
    }
    lappend chains [list $clock $chain]
  }
}

# the chain order follows the port indices: clk_core first, then the clk_ch bands
set ordered {}
foreach clock $chain_clocks {
  set index [lsearch -index 0 $chains $clock]
  lappend ordered [lindex $chains $index]
  set chains [lreplace $chains $index $index]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The RTL drives scan_out low through a tie and a port buffer. The buffer is kept as the
# port driver and takes the chain's last QN instead.
proc connect_scan_out {port net} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan stitch: $port is not driven by a port buffer"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net
}

# stitch; every SI leaves its tie for the previous QN
set report [open $out/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %-9s  %-44s %s" chain clock flops scan_out "first flop" "last flop"]
set index 0
foreach entry $ordered {
  lassign $entry clock chain
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [output_net $inst]
  }
  connect_scan_out scan_out\[$index\] $net

  # SDFHx1 has only QN, so each flop inverts the shifted bit once
  set polarity [expr {[llength $chain] % 2 ? "inverted" : "true"}]
  set line [format "%-6d %-9s %6d %-9s  %-44s %s" $index $clock [llength $chain] $polarity \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $report $line
  puts $line
  incr index
}
close $report

# ties left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
    break
  }
}
puts "scan stitch: $all_flops flops in [llength $ordered] chains, $removed ties removed"

stage_done scan
