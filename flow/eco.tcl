source flow/common.tcl
if {$level eq "rdc_top"} {
  source flow/top_common.tcl
}

# every sign-off corner in one session, the partition's views included
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs [string toupper $corner]] $::macro_libs [block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
# Stage eco repairs the routed database and routes every signal net again from its guides. Stage
# eco2 repairs what that leaves, on the extracted wires of eco's database, and routes again the
# same way; with nothing to repair it passes the database on. ECO_INPUT names another database
# for a trial. Routing only the changed nets did not serve: with the other nets' wires and guides
# kept, the router routed every net again over its old wires (T05: 278k violations at 10% of
# its first pass), and with their guides cleared it read a million violations a third of the way
# through (K01E).
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_mode [dict get {eco first eco2 second} $eco_stage]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : \
  "$out/[dict get {eco route eco2 eco} $eco_stage].odb"}]
read_db $eco_input
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# A tree net that carries its driver's name is read from a SPEF as that instance's pin, so such
# nets are renamed before the first extraction.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# The constraints are read once the wires are: a port budget counts from the register nearest
# the clock's mean arrival, and read ahead of the parasitics the SDC picked another register than
# sign-off does (K04E: 270.8 ps against sign-off's 287.2 ps late arrival, so every clk_core input
# path read 16.4 ps short).
proc read_eco_constraints {} {
  global level
  set ::clock_tree_built 1
  read_constraints
  if {$level eq "rdc_top"} {
    count_channel_ports_from_partitions

    # In shift, the channel command outputs' hold counts from the mean arrival of scan_clk at the
    # partition's clock pin, 0.34 ns down the scan mux at FF, and the data from its earliest. They
    # keep about 20 ps less there than in func (A02 at FF: 13.0 ps in func, -7.3 ps in shift), so
    # the ECO holds them to 25 ps more.
    set early [partition_register_arrival clk_ch ff]
    foreach channel {0 1 2 3} {
      set_output_delay -clock clk_ch$channel -reference_pin [get_pins u_chan$channel/clk_ch] -add_delay \
        -min [expr {-$early - 25}] [get_ports [list ch${channel}_cmd_valid ch${channel}_cmd_data*]]
    }
  }
}
source flow/$level/cts.tcl
source flow/$level/route.tcl

set eco_hold_margin 15
# a level's route settings may ask for more setup margin ahead of the reroute
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5
}
set scan_controls {}
foreach name {scan_en scan_mode} {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend scan_controls $name
  }
}

# Parasitics
# Sign-off extracts once with the platform's rules and reads the same SPEF at every corner.
# Each corner gets it by read_spef -corner, since a single read left fast-corner hold 6 ps off.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::out/$name.spef
  }
}

proc violation_count {kind corner} {
  set count 0
  sta::redirect_string_begin
  report_check_types -$kind -violators -scenes $corner
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  return $count
}

proc report_eco_timing {channel stage} {
  foreach corner $::corners {
    set line [list $stage $corner]
    foreach side {max min} {
      set worst 1e6
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
      }
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      lappend line [format %.1f $worst] [llength $ends]
    }
    lappend line [violation_count max_slew $corner] [violation_count max_capacitance $corner]
    puts $channel [format "%-7s %-6s %10s %8s %10s %8s %10s %10s" {*}$line]
    puts [format "eco %-7s %-6s setup %s (%s), hold %s (%s), slew pins %s, cap pins %s" {*}$line]
  }
}

read_extraction ${eco_stage}_before
read_eco_constraints
set report [open $out/$eco_stage.rpt w]
puts $report [format "%-7s %-6s %10s %8s %10s %8s %10s %10s" stage corner "setup ps" failing "hold ps" failing \
  "slew pins" "cap pins"]
report_eco_timing $report before
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/${eco_stage}_before_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $out/${eco_stage}_before_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out/${eco_stage}_before_electrical.rpt

# Nothing left to repair: the second stage passes its input on unchanged.
proc eco_clean {} {
  if {[setup_worst] < 0} {
    return 0
  }
  foreach corner $::corners {
    if {[violation_count max_slew $corner] || [violation_count max_capacitance $corner]} {
      return 0
    }
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      if {[$end slack] < 0} {
        return 0
      }
    }
  }
  return 1
}
proc setup_worst {} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay max -scenes [lindex $::corners 0] -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}
# The input file is copied, since the session's database has lost the router's patches to the
# extraction above (K07E: thousands of corner spacing markers in sign-off's routing and drc).
if {$eco_mode eq "second" && [eco_clean]} {
  puts "$eco_stage: nothing to repair, the database passes on unchanged"
  puts $report "$eco_stage: nothing to repair"
  close $report
  file copy -force $out/${eco_stage}_before.spef $out/$eco_stage.spef
  file copy -force $eco_input $out/$eco_stage.odb
  exit
}

# Snapshot of placement and connectivity
# Cells that keep their master and site are locked through legalisation.
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set placed_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [cell_state $inst]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -start_incremental -allow_congestion

# Shared hold buffers
# Earlier hold repair could put a scan link's delay cells ahead of functional loads of the same
# driver, which then pay the delay in setup. Those loads go back to the net ahead of the chain;
# hold repair below checks them again.
proc hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
set unshared 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set chain {}
  set driver [net_driver [$si getNet]]
  while {$driver ne "NULL" && [hold_buffer $driver] && [llength $chain] < 20} {
    set chain [linsert $chain 0 $driver]
    set driver [net_driver [[buffer_input $driver] getNet]]
  }
  if {![llength $chain]} continue
  set root [[buffer_input [lindex $chain 0]] getNet]
  foreach buffer $chain {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $load in $chain} continue
      $iterm disconnect
      $iterm connect $root
      incr unshared
    }
  }
}
puts "eco: $unshared functional loads taken off scan-link hold buffers"

# Spare hold buffers
# A hold buffer on a path that misses setup at SS is taken out when every hold path through it
# keeps eco_spare_hold of slack at every corner, more than the buffer's own delay at FF. K04E's
# clk_core input ports carried two each, put in while the port budgets counted from a register
# 16.4 ps earlier than sign-off's. remove_buffers removed none of them in this session
# (RSZ-0026), so the loads are moved onto the buffer's input net here and the buffer is deleted.
set eco_spare_hold 40
proc hold_slack_through {inst} {
  set worst 1e6
  set output [get_pins -quiet [$inst getName]/Y]
  if {$output eq ""} {
    return -1e6
  }
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -through $output -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}
proc bypass_buffer {inst} {
  set input_net [[buffer_input $inst] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
    return 0
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return 1
}
set spare_candidates {}
foreach end [find_timing_paths -path_delay max -scenes [lindex $corners 0] -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[hold_buffer $inst] && [$inst getName] ni $spare_candidates} {
      lappend spare_candidates [$inst getName]
    }
  }
}
set spare_removed 0
foreach name $spare_candidates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [hold_slack_through $inst] < $eco_spare_hold} continue
  incr spare_removed [bypass_buffer $inst]
}
puts "eco: $spare_removed of [llength $spare_candidates] hold buffers on setup misses taken out"

# Slow clock leaves
# Sign-off holds every register clock pin to 60 ps of slew at the typical corner. A leaf net that
# detailed routing took round the crowded crossbar band gave 146 ps there (T05). Such a net is split
# in two along its longer side: its buffer moves to the centre of one half, and a copy of it, fed
# from the same net, drives the other half from that half's centre. The slew is read at the worst
# corner loaded (the slow one), where 75 ps stands for about 55 ps at the typical one.
set eco_clock_slew_limit 75
proc split_slow_clock_leaves {limit} {
  global block
  set slow [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set slow [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set split 0
  foreach net [dict values $slow] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "eco: clock net [$net getName] has no buffer to copy; left"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    # a leaf that an earlier stage split already has a copy of that name
    set name [$driver getName]_split
    set copies 1
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name [$driver getName]_split[incr copies]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] cell [list $driver $copy] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
    }
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split
  }
  return $split
}
puts "eco: [split_slow_clock_leaves $eco_clock_slew_limit] slow clock leaf nets split"

# Tie cells
# One tie cell may drive loads across the die, so each load gets a tie cell of its own beside it.
if {$eco_mode eq "first"} {
  foreach {cell port} [list $tie_lo_cell L $tie_hi_cell H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
  }
}

# slew and load, with the chain links timed as in shift
unset_case_analysis [get_ports $scan_controls]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_controls]

repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# Hold
# A hold buffer ahead of a scan link's driver would also delay the functional loads that share it,
# so scan inputs get their delay cells at the pin, each on a net of its own. The remaining
# endpoints go to repair_timing, and what it leaves is mended the same way.
proc hold_misses {margin} {
  set worst [dict create]
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max [sta::time_ui_sta $margin]] {
      set pin [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

# Setup is judged at the slow corner only. With several corners loaded, the constraints give the
# host and channel virtual clocks the slow corner's latency, so port paths read short at the others.
proc setup_slack {pin} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay max -to [get_pins $pin] -scenes [lindex $::corners 0] \
    -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

set hold_inserted 0
proc insert_hold_cells {pattern margin} {
  set skipped {}
  dict for {pin slack} [hold_misses $margin] {
    if {![string match $pattern $pin] || [get_pins -quiet $pin] eq ""} continue
    set need [expr {$margin - $slack}]
    set cell [lindex $::hold_delay_cells [expr {$need > 40 ? 3 : $need > 25 ? 2 : $need > 12 ? 1 : 0}]]
    # about twice the fast corner's delay is taken from setup at the slow one
    if {[setup_slack $pin] < 2.5 * $need + $::eco_setup_margin} {
      lappend skipped $pin
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr ::hold_inserted
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -location [list [expr {$x / $::microns}] [expr {$y / $::microns}]] \
      -buffer_name eco_hold_$::hold_inserted -net_name eco_hold_net_$::hold_inserted
  }
  return $skipped
}

unset_dont_use $hold_delay_cells
for {set round 0} {$round < 4} {incr round} {
  insert_hold_cells */SI $eco_hold_margin
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
for {set round 0} {$round < 3} {incr round} {
  set skipped [insert_hold_cells * $eco_hold_margin]
}
set_dont_use $hold_delay_cells
puts "eco: $hold_inserted delay cells at endpoint pins; left for lack of setup slack: [llength $skipped] [lrange $skipped 0 9]"
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
global_connect

# Legalisation
# Only new and resized cells move; the rest are locked on their sites and set back afterwards.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement

# Changed nets: new pins, or cells that moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental -allow_congestion -congestion_report_file $out/${eco_stage}_congestion.rpt

# Every signal wire is removed and the router starts again from the guides. With the old wires
# kept, and guides only on the changed nets, the router read over a million violations in its
# first pass on the top and had not finished it after 25 minutes.
set rewired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $rewired wires removed"

# fill ahead of the router, as in the routing stage
set fill_cells {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $out/${eco_stage}_drc.rpt -output_maze $out/${eco_stage}_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $out/${eco_stage}_antennas.rpt
stage_done $eco_stage

# The database is written ahead of extraction, which drops the router's patches.
read_extraction $eco_stage
report_eco_timing $report after
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/${eco_stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $out/${eco_stage}_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out/${eco_stage}_electrical.rpt
report_cell_mix $out/${eco_stage}_cells.rpt
