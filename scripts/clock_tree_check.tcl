# holds the built clock trees of one level, at one corner and in one mode, to the specification's
# insertion, skew and clock slew limits
# usage: LEVEL=rdc_chan ODB=build/rdc_chan/final.odb CORNER=SS MODE=func SPEF=file.spef OUT=dir \
#   openroad -no_init -exit scripts/clock_tree_check.tcl
# SPEF=placement estimates the wires from placement instead, for a database that is not routed.
# SDC names another constraints file than the level's own for the mode.

source flow/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF)
set report_dir $::env(OUT)
set failures 0
set checked 0

proc result {name ok text} {
  global failures checked
  incr checked
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    incr failures
    puts "FAIL  $name: $text"
  }
}

proc finish {} {
  global failures checked
  puts "$checked checks, $failures failed"
  exit [expr {$failures > 0}]
}

# the specification's limits, insertion and skew in ps
set limits {clk_core {595 100} clk_ch {350 80}}

proc limit_of {clock} {
  global limits
  dict for {pattern limit} $limits {
    if {[string match $pattern* $clock]} {
      return $limit
    }
  }
  return {}
}

read_libraries $corner
read_db $::env(ODB)
set block [ord::get_db_block]
puts "read $::env(ODB) at $corner in $mode mode: [llength [$block getInsts]] instances"

# The top's SDC picks the host clock's latency by the sign-off role of the session.
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1

# Every set_max_transition of the SDC passes through here, so a limit on clock paths is seen
# wherever the SDC or the files it sources set it.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  set words [lsearch -all -inline -not -regexp $args {^-}]
  set value [lindex $words 0]
  set objects [lrange $words 1 end]
  set on_clocks [expr {"-clock_path" in $args}]
  if {"-data_path" ni $args && !$on_clocks} {
    # a limit on a clock or on the design also holds the clock's pins
    foreach object $objects {
      if {![sta::is_object [lindex $object 0]] || [sta::object_type [lindex $object 0]] eq "Clock"} {
        set on_clocks 1
      }
    }
  }
  if {$on_clocks && ($clock_slew_limit eq "" || $value < $clock_slew_limit)} {
    set clock_slew_limit $value
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
read_sdc $sdc
source $::platform_dir/setRC.tcl
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

if {$mode ne "func" && $clock_slew_limit eq ""} {
  puts "note  clock_slew: $sdc sets no max transition on clock paths"
  finish
}

if {$spef eq "placement"} {
  puts "note  parasitics: estimated from placement, not extracted"
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# clock root and the gates on the way, walking back from a sink
proc clock_root {iterm} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $gates]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
    } elseif {[string match AO22* $master]} {
      set iterm [$inst findITerm A1]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list none $gates]
    }
  }
  return [list none $gates]
}

# A region is named by the gate nearest the root. Regional gates of the top keep their index,
# other gates are grouped by their name with the indices taken out.
proc region_of {gates} {
  if {[llength $gates] == 0} {
    return ungated
  }
  set gate [lindex $gates end]
  regsub {(\.u_gate)?\.u_cell$} $gate {} gate
  if {[string match u_clocks.* $gate]} {
    return [string map {\\ {}} [string range $gate 9 end]]
  }
  if {[regexp {^_[0-9]+_$} $gate]} {
    return "synthesis gates"
  }
  return [regsub -all {\\\[[0-9]+\\\]} $gate {[*]}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# nominal latency of the rising edge, midway between the early and late arrival
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# every pin of the tree, from the clock ports through buffers, gates and muxes
proc tree_pins {} {
  global block
  set pins {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $::clock_ports} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input [[$iterm getMTerm] getName]
      if {([regexp {^(BUF|CKINV|INV|HB)} $master] && $input eq "A") || ([string match ICG* $master] && $input eq "CLK") \
        || ([string match AO22* $master] && $input in {A1 B1})} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# sinks: flop clock pins, SRAM clock pins and partition clock pins
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set sinks {}
set falling {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFH|SDFH)} [$master getName]]} {
    lappend sinks [$inst findITerm CLK]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend falling [$inst getName]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[lindex [clock_root $iterm] 0] in $clock_ports} {
        lappend sinks $iterm
      }
    }
  }
}

# slew at every pin of the tree, where the SDC limits it
set slew_line ""
if {$clock_slew_limit eq ""} {
  puts "note  clock_slew: $sdc sets no max transition on clock paths"
} else {
  set worst 0.0
  set worst_pin ""
  set over {}
  set pins 0
  foreach iterm [tree_pins] {
    set pin [sta_pin $iterm]
    if {$pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    incr pins
    if {$slew > $clock_slew_limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result clock_slew [expr {[llength $over] == 0 && $pins > 0}] \
    [format "%d tree pins, %d over %s ps, worst %.1f ps at %s" $pins [llength $over] $clock_slew_limit $worst $worst_pin]
  set slew_line [format "clock tree slew in %s mode: %d pins, worst %.1f ps at %s, limit %s ps, %d over" \
    $mode $pins $worst $worst_pin $clock_slew_limit [llength $over]]
  foreach entry [lsort -real -decreasing -index 0 $over] {
    append slew_line [format "\n%8.1f  %s" {*}$entry]
  }
}

if {$mode ne "func"} {
  set file [open $report_dir/clock_slew_${corner}_$mode.rpt w]
  puts $file $slew_line
  close $file
  finish
}

# Partition sinks. With PARTITION_FLAT, each partition's registers are timed flat over both
# netlists from the top's clock ports, by the flat timing session of the same mode and corner
# (scripts/flat_timing.tcl, insertion.tsv). Without it, the partition's own insertion from its
# check at the same corner is added to the arrival at the partition's clock pin. That sum counts
# the partition constraints' input driver as well as the top's driver of the same net: on N03D it
# read 35 to 40 ps later than flat timing at SS.
set partition_ranges {}
set partition_flat {}
set partition_source "nothing"
if {$level ne "rdc_chan" && [info exists ::env(PARTITION_FLAT)] && $::env(PARTITION_FLAT) ne ""} {
  set flat_file $::env(PARTITION_FLAT)/$mode/$corner/insertion.tsv
  set partition_source "timed flat over both netlists, $flat_file"
  set rows 0
  if {[file readable $flat_file]} {
    set channel [open $flat_file]
    foreach line [split [string trim [read $channel]] \n] {
      if {[regexp {^(\S+)\t(clk_core|clk_ch)\t\S+\t(\d+)\t([-0-9.]+)\t([-0-9.]+)\t([-0-9.]+)$} $line -> \
          instance pin count low mean high]} {
        dict set partition_flat [list $instance $pin] [list $count $low $high $mean]
        incr rows
      } elseif {$line ne ""} {
        result partition_insertion 0 "unparsed line in $flat_file: $line"
      }
    }
    close $channel
  }
  set partition_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rdc_chan"} {
      incr partition_count
    }
  }
  result partition_insertion [expr {$rows > 0 && $rows == 2 * $partition_count}] \
    "$rows of [expr {2 * $partition_count}] partition clocks read from $flat_file"
} elseif {$level ne "rdc_chan"} {
  set partition_report $::env(PARTITION_REPORTS)/clock_tree_$corner.rpt
  if {[file readable $partition_report]} {
    set channel [open $partition_report]
    set lines [split [read $channel] \n]
    set partition_source [lindex $lines 0]
    foreach line $lines {
      if {[regexp {^(clk_core|clk_ch)\s+all\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin count low mean high]} {
        dict set partition_ranges $pin [list $count $low $high $mean]
      }
    }
    close $channel
  }
  result partition_insertion [expr {[dict size $partition_ranges] == 2}] \
    "[dict size $partition_ranges] of 2 partition clocks read from $partition_report ($partition_source)"
}

# insertion by clock and region
set table {}
set unread $falling
set measured 0
foreach iterm $sinks {
  lassign [clock_root $iterm] root gates
  set inst [$iterm getInst]
  set pin [sta_pin $iterm]
  set time [expr {$pin eq "NULL" ? "" : [insertion $pin]}]
  if {$root eq "none" || $time eq ""} {
    lappend unread "[$inst getName]/[[$iterm getMTerm] getName]"
    continue
  }
  incr measured
  set region [region_of $gates]
  set count 1
  set low $time
  set high $time
  set sum $time
  if {[[$inst getMaster] getName] eq "rdc_chan" && [dict size $partition_flat]} {
    set key [list [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]]
    if {![dict exists $partition_flat $key]} {
      lappend unread "[$inst getName]/[[$iterm getMTerm] getName] (not in the flat timing)"
      continue
    }
    lassign [dict get $partition_flat $key] count low high mean
    set sum [expr {$count * $mean}]
  } elseif {[[$inst getMaster] getName] eq "rdc_chan"} {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $partition_ranges $name]} continue
    lassign [dict get $partition_ranges $name] count inside_low inside_high inside_mean
    set low [expr {$time + $inside_low}]
    set high [expr {$time + $inside_high}]
    set sum [expr {$count * ($time + $inside_mean)}]
  }
  foreach key [list [list $root all] [list $root $region]] {
    if {[dict exists $table $key]} {
      lassign [dict get $table $key] total least most added
      dict set table $key [list [expr {$total + $count}] [expr {min($least, $low)}] [expr {max($most, $high)}] \
        [expr {$added + $sum}]]
    } else {
      dict set table $key [list $count $low $high $sum]
    }
  }
}
result sinks [expr {[llength $unread] == 0 && $measured > 0}] \
  "$measured clock sinks timed, without a rising-edge clock arrival: [llength $unread] [lrange $unread 0 4]"

set file [open $report_dir/clock_tree_$corner.rpt w]
puts $file "clock insertion of $level at $corner, $mode mode, [file tail $::env(ODB)], parasitics [file tail $spef]"
puts $file "nominal latency of the rising edge in ps, midway between early and late arrival"
if {$level ne "rdc_chan"} {
  if {[dict size $partition_flat]} {
    puts $file "partition sinks: $partition_source"
  } else {
    puts $file "partition sinks: the arrival at the partition's clock pin plus the partition's own insertion ($partition_source)"
  }
}
puts $file ""
set header [format "%-10s %-34s %7s %8s %8s %8s %8s %s" clock region sinks min mean max skew limit]
puts $file $header
puts $header
set clocks [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]]
foreach clock $clocks {
  set regions {}
  foreach key [dict keys $table] {
    lassign $key name region
    if {$name eq $clock && $region ne "all"} {
      lappend regions $region
    }
  }
  set regions [lsort $regions]
  set limit [limit_of $clock]
  foreach region [list all {*}$regions] {
    lassign [dict get $table [list $clock $region]] count low high sum
    if {[llength $limit] == 2} {
      set target [join $limit " / "]
      if {$high > [lindex $limit 0]} {
        append target ", insertion over"
      }
      if {$high - $low > [lindex $limit 1]} {
        append target ", skew over"
      }
    } else {
      set target none
    }
    set line [format "%-10s %-34s %7d %8.1f %8.1f %8.1f %8.1f %s" $clock $region $count $low \
      [expr {$sum / $count}] $high [expr {$high - $low}] $target]
    puts $file $line
    puts $line
  }
}

# every clock with a target, over all its sinks
foreach key [lsort [dict keys $table {* all}]] {
  set clock [lindex $key 0]
  set limit [limit_of $clock]
  if {[llength $limit] != 2} continue
  lassign [dict get $table $key] count low high
  lassign $limit most_insertion most_skew
  result "insertion $clock" [expr {$high <= $most_insertion}] \
    [format "%d sinks from %.1f to %.1f ps, at most %d" $count $low $high $most_insertion]
  result "skew $clock" [expr {$high - $low <= $most_skew}] \
    [format "%.1f ps, at most %d" [expr {$high - $low}] $most_skew]
}

if {$slew_line ne ""} {
  puts $file ""
  puts $file $slew_line
}
close $file

finish
