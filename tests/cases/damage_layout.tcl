# writes a damaged copy of a database for the layout checks to fail on
# usage: DAMAGE=slvt|clock_buffers|partition_shift ODB=in.odb OUT=out.odb openroad -no_init -exit tests/cases/damage_layout.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set damage $::env(DAMAGE)
set changed 0

proc master_named {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

switch $damage {
  slvt {
    # every cell with an SLVT twin takes it
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} continue
      set twin [master_named ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr changed
      }
    }
  }
  clock_buffers {
    # delay cells in place of the clk_core tree's buffers
    set weak [master_named HB4xp67_ASAP7_75t_L]
    set nets [list [[$block findBTerm clk_core] getNet]]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|CKINV|ICG)} $master]} continue
        if {[string match BUF* $master] && [$inst swapMaster $weak]} {
          incr changed
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  partition_shift {
    # second partition 20 um east
    set inst [$block findInst u_chan1]
    lassign [$inst getLocation] x y
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20 * $micron}] $y
    $inst setPlacementStatus $status
    incr changed
  }
  default {
    error "unknown damage $damage"
  }
}

puts "$damage: $changed instances changed"
if {$changed == 0} {
  error "nothing was damaged"
}
write_db $::env(OUT)
