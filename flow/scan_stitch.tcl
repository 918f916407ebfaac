source flow/common.tcl
source flow/scan_common.tcl

read_libraries SS
read_db $out/place.odb
set block [ord::get_db_block]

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

# Each clock's flops are split into bands of whole rows with equal counts, and every band is
# walked along its rows, turning at each row end and starting from the east side by the scan pins.
find_synchronizer_stages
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

# stitch; every SI leaves its tie for the previous QN
# The scan inputs have no load before this stage, so placement gave them no port buffer: each
# gets one here beside its pin, and the chain starts at its output.
source flow/$level/place.tcl
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set report [open $out/scan_chains.rpt w]
report_chain_header $report
set index 0
foreach entry $ordered {
  lassign $entry clock chain
  set bterm [$block findBTerm scan_in\[$index\]]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${index}_buffer]
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm Y] connect $net
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {[$pin_box xMin] - 2000}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [output_net $inst]
  }
  connect_scan_out scan_out\[$index\] $net
  report_chain $report $index $clock $chain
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
