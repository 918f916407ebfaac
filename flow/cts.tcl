source flow/common.tcl
source flow/timing_report.tcl

read_repair_libraries
read_db $out/scan.odb
source flow/$level/cts.tcl
if {[info exists gate_split_region]} {
  source flow/gate_split.tcl

  # Synthesis maps its clock gates to ICGx1, whose 47 ps and 74 ps of output slew at SS made
  # their registers clk_ch's latest, so they take the copies' master.
  set gate_master [[ord::get_db] findMaster $gate_split_master]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {ICGx[12]_*} [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  puts "cts: $resized clock gates sized to $gate_split_master"
}
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

# The stitched chain ends run long to their port buffers, and scan_en reaches every flop.
# scan_en is held by case analysis in this mode, so repair_design sees no slew on it until
# the case is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# tree for every clock; inferred clock gates stay in place as tree nodes
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets {*}$cts_options

# Gated subtree roots
# Behind every clock gate the tree builder puts a root buffer that feeds two branch buffers a few
# microns away. Where those branches clock at most gate_root_sinks registers, the gate drives
# them itself: its registers, clk_ch's latest, clock about 10 ps earlier, and 951 buffers go.
set gate_root_sinks 30
set block [ord::get_db_block]
set bypassed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL" || [llength [$gate_net getBTerms]] || [llength [$gate_net getITerms]] != 2} continue
  set root {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      set root [$iterm getInst]
    }
  }
  if {![string match BUF* [[$root getMaster] getName]]} continue
  set root_net [[$root findITerm Y] getNet]
  if {$root_net eq "NULL" || [llength [$root_net getBTerms]]} continue
  set branches {}
  set sinks 0
  foreach iterm [$root_net getITerms] {
    set branch [$iterm getInst]
    if {$branch eq $root} continue
    lappend branches $branch
    if {[string match BUF* [[$branch getMaster] getName]]} {
      incr sinks [expr {[llength [[[$branch findITerm Y] getNet] getITerms]] - 1}]
    } else {
      incr sinks 1000
    }
  }
  if {[llength $branches] > 2 || $sinks > $gate_root_sinks} continue
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] eq $root} continue
    $iterm disconnect
    $iterm connect $gate_net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  incr bypassed
}
puts "cts: $bypassed gated subtree root buffers taken out"
estimate_parasitics -placement
detailed_placement
stage_done cts_tree
