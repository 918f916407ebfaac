# A clock gate whose registers spread over more than one placement region gets a copy in each
# region, placed at its registers and driven by the same clock, enable and test enable. The tree
# builder then reaches every copy through the balanced tree, and no gated net leaves its region.
# Regions are a grid of gate_split_region (x and y in um) over the core.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_width [expr {round([lindex $gate_split_region 0] * $microns)}]
set region_height [expr {round([lindex $gate_split_region 1] * $microns)}]
set gate_master [[ord::get_db] findMaster $gate_split_master]

proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# region keys, fewest registers first
proc by_size {groups} {
  set sizes {}
  dict for {key sinks} $groups {
    lappend sizes [list [llength $sinks] $key]
  }
  set keys {}
  foreach entry [lsort -integer -index 0 $sizes] {
    lappend keys [lindex $entry 1]
  }
  return $keys
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split 0
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue

  # registers by region
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [sink_centre [list $iterm]] x y
    set key [list [expr {($x - [$core xMin]) / $region_width}] [expr {($y - [$core yMin]) / $region_height}]]
    dict lappend groups $key $iterm
  }

  # a region with few registers joins the nearest larger group
  foreach key [by_size $groups] {
    if {[dict size $groups] < 2 || [llength [dict get $groups $key]] >= $gate_split_min_sinks} continue
    lassign [sink_centre [dict get $groups $key]] x y
    set nearest {}
    set best 0
    dict for {other sinks} $groups {
      if {$other eq $key || [llength $sinks] < $gate_split_min_sinks} continue
      lassign [sink_centre $sinks] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq {} || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest eq {}} continue
    dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $key]]
    dict unset groups $key
  }
  if {[dict size $groups] < 2} continue

  # the largest group keeps the gate, the others get copies
  set keys [lreverse [by_size $groups]]
  $gate swapMaster $gate_master
  set number 0
  foreach key $keys {
    set sinks [dict get $groups $key]
    lassign [sink_centre $sinks] x y
    if {$number == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_r$number"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_r$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
  }
  incr split
}
global_connect
puts "gate split: $split of [llength $gates] clock gates split, $copies copies added"
