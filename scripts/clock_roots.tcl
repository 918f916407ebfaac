# counts the flops of a database by the port their clock comes from, and whether a regional
# gate of the top lies on the way
# usage: ODB=build/rdc_top/place.odb openroad -no_init -exit scripts/clock_roots.tcl

proc clock_root {iterm} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $gated]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match u_clocks.* [$inst getName]]} {
        set gated 1
      }
      set iterm [$inst findITerm CLK]
    } elseif {[string match AO22* $master]} {
      set iterm [$inst findITerm A1]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list none $gated]
    }
  }
  return [list none $gated]
}

read_db $::env(ODB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  dict incr counts [clock_root [$inst findITerm CLK]]
}
dict for {key count} $counts {
  lassign $key port gated
  puts "flops $port $gated $count"
}
