# Every flop becomes its scan twin here, because scan_replace fails on ASAP7 and SDFHx1 has only QN.
# SE goes to scan_en and SI to a tie cell shared by a few flops of one register, until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop_cell]
set tie_master [$db findMaster $tie_lo_cell]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: $level has no scan_en"
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $flop_cell} {
    lappend flops [list [$inst getName] $inst]
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    error "scan swap: $master ([$inst getName]) has no scan twin in this flow"
  }
}

set flops_per_tie 16
set swapped 0
foreach entry [lsort -dictionary -index 0 $flops] {
  lassign $entry name inst
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  if {$swapped % $flops_per_tie == 0} {
    set tie_name scan_tie_[expr {$swapped / $flops_per_tie}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net
  }
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

# inferred clock gates pass the clock in shift too
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} continue
  set driver_is_tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set driver_is_tie 1
    }
  }
  if {$driver_is_tie} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# ties left without loads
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
    }
    break
  }
}

puts "scan swap: $swapped flops to $scan_flop_cell, $gates clock gates on scan_en"
