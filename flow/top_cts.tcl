source flow/common.tcl
source flow/timing_report.tcl
source flow/top_common.tcl

read_top_repair_libraries
read_db $out/scan.odb
source flow/$level/cts.tcl
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_cell {inst x y} {
  global site_width row_height
  $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}

# The trunk's cells keep their sites, in the row's orientation. The legalizer moved them up to
# 50 um out of the crowded north band, which cost the trunk 60 ps of wire.
proc place_trunk_cell {inst x y} {
  global block site_width row_height
  set y [expr {$y / $row_height * $row_height}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [expr {$x / $site_width * $site_width}] $y
  $inst setPlacementStatus FIRM
}

# trunk
# The scan mux and the root buffer go under the clk_core pin. The root buffer drives only the
# ten regional gates and the ungated branch's buffer, which stand in two rows below it.
set mux [$block findInst u_clocks.u_core_mux.u_mux]
set trunk_net [[$mux findITerm Y] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y [expr {[[$block getCoreArea] yMax] - $row_height}]
place_trunk_cell $mux $trunk_x $trunk_y

set root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_root_cell] clk_core_root]
set mux_net [odb::dbNet_create $block clk_core_mux]
$mux_net setSigType CLOCK
[$mux findITerm Y] disconnect
[$mux findITerm Y] connect $mux_net
[$root findITerm A] connect $mux_net
[$root findITerm Y] connect $trunk_net
place_trunk_cell $root $trunk_x [expr {$trunk_y - $row_height}]

set free [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_free_cell] clk_free_branch]
set free_net [odb::dbNet_create $block clk_free_branch]
$free_net setSigType CLOCK
set gates [trunk_gates]

# Synthesis gives the regional gates ICGx1, which took 40 ps into a partition branch's first
# repeater at SS.
set gate_master [[ord::get_db] findMaster $trunk_gate_cell]
foreach gate $gates {
  $gate swapMaster $gate_master
}
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $gates || [$iterm getInst] eq $root} continue
  $iterm disconnect
  $iterm connect $free_net
}
[$free findITerm A] connect $trunk_net
[$free findITerm Y] connect $free_net

set pitch [expr {round($trunk_cluster_pitch * $microns)}]
set index 0
foreach inst [concat $gates [list $free]] {
  set column [expr {$index % $trunk_cluster_columns}]
  set row [expr {$index / $trunk_cluster_columns}]
  set x [expr {$trunk_x + ($column - $trunk_cluster_columns / 2) * $pitch}]
  place_trunk_cell $inst $x [expr {$trunk_y - (2 + $row) * $row_height}]
  incr index
}
puts "trunk: root at ([expr {$trunk_x / double($microns)}], [expr {$trunk_y / double($microns)}]) um, [llength $gates] gates and the ungated branch below it"

# SRAM clock pins
# The tree builder would give each region's SRAMs a macro tree of their own, clocked well ahead
# of the registers. Instead each region's SRAM clock pins take a net of their own from a buffer
# beside the region's gate, whose tree is then balanced with the registers' like any branch.
set sram_roots {}
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gate_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in {fakeram7_64x256 fakeregfile_128x64}} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  set name [string trimright [regsub -all {[^a-z0-9]+} [$gate_net getName] _] _]_sram
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_free_cell] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  lassign [$gate getLocation] x y
  place_trunk_cell $buffer $x [expr {$y - 2 * $row_height}]
  lappend sram_roots $buffer
  puts "sram clock: [llength $pins] pins of [$gate getName] on $name"
}

# branch trunks
# The tree builder starts each branch's tree at the centre of its sinks and left the wire from the
# gate unbuffered, 180 ps from an ICGx1 over 200 um. Each branch therefore gets repeaters from its
# root down the spine and across to the centre of its sinks, one every spacing. A partition's
# branch, a single sink that the tree builder leaves alone, runs this way to its pin, along the
# crossbar band.
proc buffer_branch {root output} {
  global block microns row_height trunk_x branch_spacing branch_repeater_cell
  set net [[$root findITerm $output] getNet]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {_sram$} [[$iterm getInst] getName]]} continue
    lappend sinks $iterm
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $sinks]}]
  set target_y [expr {$sum_y / [llength $sinks]}]
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] getName] eq "rdc_chan"} {
    incr target_y [expr {2 * $row_height}]
  }
  lassign [$root getLocation] root_x root_y
  set spacing [expr {round($branch_spacing * $microns)}]
  if {abs($root_y - $target_y) + abs($trunk_x - $target_x) < $spacing} {
    return 0
  }
  set points {}
  set step [expr {$target_y < $root_y ? -$spacing : $spacing}]
  for {set y $root_y} {abs($y - $target_y) > $spacing / 2} {incr y $step} {
    lappend points [list $trunk_x $y]
  }
  set step [expr {$target_x > $trunk_x ? $spacing : -$spacing}]
  for {set x $trunk_x} {abs($x - $target_x) > $spacing / 2} {incr x $step} {
    lappend points [list $x $target_y]
  }
  if {![llength $points]} {
    set points [list [list $trunk_x $root_y]]
  }
  # A partition's pin gets the last repeater beside it, since up to half a spacing of wire after
  # the last one gave the pin 44 to 116 ps of slew, which its timing view cannot model.
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] getName] eq "rdc_chan"} {
    lappend points [list $target_x $target_y]
  }
  set name [string trimright [regsub -all {[^a-z0-9]+} [$net getName] _] _]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $branch_repeater_cell] ${name}_repeater_$index]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    place_cell $repeater {*}$point
    incr index
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  puts [format "branch trunk: %s, %d repeaters over %.0f um" [$net getName] $index \
    [expr {(abs($root_y - $target_y) + abs($target_x - $trunk_x)) / double($microns)}]]
  return $index
}
foreach root [concat $gates [list $free] $sram_roots] {
  buffer_branch $root [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
}

# Each channel clock's scan mux drove its partition's clk_ch pin with a 244 ps slew, so a
# buffer drives the pin. Both go on the line from the clk_chN port up to the partition's clk_ch
# pin, in the strip under the partition: left to global placement, channel 0's mux sat far off
# that line and its wire took repair buffers (T02: about 183 ps from the port to the pin against
# about 75 ps for the other channels).
proc partition_clock_pin {channel} {
  global block
  set partition [$block findInst u_chan$channel]
  set box [[lindex [[[$partition getMaster] findMTerm clk_ch] getMPins] 0] getBBox]
  set location [$partition getBBox]
  return [list [expr {[$location xMin] + ([$box xMin] + [$box xMax]) / 2}] [$location yMin]]
}
foreach channel {0 1 2 3} {
  set mux [$block findInst "u_clocks.g_ch_mux\\\[$channel\\\].u_mux.u_mux"]
  lassign [partition_clock_pin $channel] pin_x pin_y
  place_trunk_cell $mux $pin_x [expr {$pin_y - 4 * $row_height}]
  set net [[$mux findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_free_cell] clk_ch${channel}_root]
  set pin_net [odb::dbNet_create $block clk_ch${channel}_root]
  $pin_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  place_trunk_cell $buffer $pin_x [expr {$pin_y - 2 * $row_height}]
  puts "clk_ch$channel: mux and root buffer under the partition pin at ([expr {$pin_x / double($microns)}], [expr {$pin_y / double($microns)}]) um"
}

# branch nets below the trunk, gated ones included, and the hclk and channel clock roots
proc clock_nets_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match *_repeater_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set tree_nets [clock_nets_below $free_net]
foreach root [concat $gates $sram_roots] {
  set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
  lappend tree_nets {*}[clock_nets_below [[$root findITerm $output] getNet]]
}
set other_muxes [list [$block findInst u_clocks.u_hclk_mux.u_mux]]
foreach channel {0 1 2 3} {
  lappend other_muxes [$block findInst "u_clocks.g_ch_mux\\\[$channel\\\].u_mux.u_mux"]
}
foreach other $other_muxes {
  lappend tree_nets {*}[clock_nets_below [[$other findITerm Y] getNet]]
}
puts "trunk: [llength $tree_nets] clock nets below the trunk"

read_constraints
set_wire_rc -clock -layer $cts_wire_layer

# The stitched chain ends run long to their port buffers, and scan_en reaches every flop.
# scan_en and scan_mode are held by case analysis in this mode, so repair_design sees no slew on them until
# the case is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# tree below the trunk; the trunk keeps its own cells
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -sink_clustering_enable -repair_clock_nets \
  {*}$cts_options
stage_done cts_unbalanced
