set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
proc micron {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# macros by kind
set partitions {}
set banks {}
set tag_memory {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rdc_chan { lappend partitions $inst }
    fakeram7_64x256 { lappend banks $inst }
    fakeregfile_128x64 { set tag_memory $inst }
  }
}
if {[llength $partitions] != 4 || [llength $banks] != 8 || $tag_memory eq ""} {
  error "floorplan expects 4 partitions, 8 banks and a tag memory"
}

# the channel of a partition is the port that its command valid drives
proc channel_of {partition} {
  set net [[$partition findITerm cmd_valid] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^ch([0-3])_cmd_valid$} [$bterm getName] -> channel]} {
        return $channel
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no channel port behind [$partition getName]"
}
set partitions [lsort -command {apply {{a b} {expr {[channel_of $a] - [channel_of $b]}}}} $partitions]

# outline
# Utilization counts standard cells, SRAMs and partitions over the core, at 54% and 2.3:1.
# The first routed top held 52% more standard cell area than its scan netlist (port buffers, the
# tree, hold and slew repair), so cells carry 60% here.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [micron [$partition_master getWidth]]
set partition_height [micron [$partition_master getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.54
set aspect 2.3
set core_area [expr {(1.6 * $cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect)}] $site_width]
set core_height [snap [expr {$core_width / $aspect}] [expr {2 * $row_height}]]
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions in a row on the south strip, channel pins facing south
set strip_height [snap 4.0 $row_height]
set partition_gap 10.0
set row_width [expr {4 * $partition_width + 3 * $partition_gap}]
if {$row_width > $core_width} {
  error "partition row ($row_width um) is wider than the core ($core_width um)"
}
set partition_x0 [snap [expr {$core_margin + ($core_width - $row_width) / 2}] $site_width]
set partition_y [expr {$core_margin + $strip_height}]
set partition_spans {}
foreach partition $partitions {
  set channel [channel_of $partition]
  set x [expr {$partition_x0 + $channel * ($partition_width + $partition_gap)}]
  place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0
  lappend partition_spans [list $x [expr {$x + $partition_width}]]
}

# bank row over a crossbar band. Bank b is {pair, half}, and pairs 0 and 1 take the fills of
# channels 0 and 1 (2 and 3 those of 2 and 3), so pair p goes over partition p, its half 0 to
# the left and mirrored, so that both pin edges face the shared channel.
# The band carries each partition's north pins to its pair's channel and one fill stream across to
# the neighbouring pair. At 15 um its horizontal layers overflowed at global route by 4,600 gcell
# tracks beside every pair channel, so it is 24 um high.
set crossbar_band 24.0
set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
# The pair's channel takes both banks' pins, the write data from the band and the read data to the
# north band. At 16 um its mouths overflowed vertically at global route, so it is 24 um wide.
set pin_channel 24.0
set bank_y [snap [expr {$partition_y + $partition_height + $crossbar_band}] $row_height]
foreach bank $banks {
  if {![regexp {u_bank([0-7])} [$bank getName] -> index]} {
    error "bank [$bank getName] has no index"
  }
  set pair [expr {$index >> 1}]
  set half [expr {$index & 1}]
  lassign [lindex $partition_spans $pair] left right
  set centre [expr {($left + $right) / 2}]
  if {$half == 0} {
    set x [expr {$centre - $pin_channel / 2 - $bank_width}]
    set orientation MY
  } else {
    set x [expr {$centre + $pin_channel / 2}]
    set orientation R0
  }
  place_macro -macro_name [$bank getName] -location [list [snap $x $site_width] $bank_y] -orientation $orientation
}

# tag memory in the north band, east of the spine with its pins facing it
set north_band_y [expr {$bank_y + $bank_height}]
set tag_height [micron [[$tag_memory getMaster] getHeight]]
set tag_x [snap [expr {$die_width / 2 + 12.0}] $site_width]
set tag_y [snap [expr {($north_band_y + $die_height - $core_margin - $tag_height) / 2}] $row_height]
place_macro -macro_name [$tag_memory getName] -location [list $tag_x $tag_y] -orientation R0

# keepouts around every macro, which also cut the rows
set tap_distance 25
set macro_row_halo 1.08
set halo [expr {round($macro_row_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
