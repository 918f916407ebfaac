# Moves a routed top's supply vias onto a rebuilt partition's supply straps.
# The top's grid joins each partition from its M6 straps down to the partition's M5 straps, which
# are the partition's supply pins. A partition rebuilt on a larger core (K04, core edge 0.54 um
# from the die edge against 1.08) has the same outline and signal pins, but its straps stand
# 0.54 um further west and reach 0.54 um further at each end. This script reads the new abstract's
# VDD and VSS rectangles, pairs them with the ones in the database's copy of the partition by
# order, replaces the database's copy with the new ones, and moves every top via that lands on
# an old strap by the same offset along its M6 strap. It writes a new database.
#
# usage: IN=db OUT=db LEF=new partition abstract openroad -exit scripts/move_partition_supply.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rdc_chan]

# the new abstract's supply rectangles, by net, in database units
set text [read [open $::env(LEF)]]
set new_boxes [dict create]
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\M(.*?)END $net" $text -> body]} {
    error "move supply: no PIN $net in $::env(LEF)"
  }
  set boxes {}
  foreach {-> layer} [regexp -all -inline {LAYER (\S+)} $body] {
    if {$layer ne "M5"} {
      error "move supply: $net has a shape on $layer"
    }
  }
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $body] {
    lappend boxes [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $microns)}}]
  }
  dict set new_boxes $net [lsort -integer -index 0 $boxes]
}

# the database's copy, replaced; each old strap's x offset is kept for the vias
set shifts {}
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  set old {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box $mpin]
    }
  }
  set old [lsort -integer -index 0 $old]
  set new [dict get $new_boxes $net]
  if {[llength $old] != [llength $new]} {
    error "move supply: $net has [llength $old] straps in the database and [llength $new] in the abstract"
  }
  set layer [$tech findLayer M5]
  foreach o $old n $new {
    lassign $o x1 y1 x2 y2 box mpin
    lappend shifts [list $x1 $x2 [expr {[lindex $n 0] - $x1}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $mpin $layer {*}$n
  }
}
puts "move supply: [llength $shifts] supply straps of rdc_chan replaced"

# the top's M5 to M6 vias over each partition
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  if {[$inst getOrient] ne "R0"} {
    error "move supply: [$inst getName] is [$inst getOrient]; only R0 is handled"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] ox oy
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5"} continue
        lassign [$sbox getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set local [expr {$x - $ox}]
        set dx ""
        foreach shift $shifts {
          lassign $shift x1 x2 offset
          if {$local >= $x1 && $local <= $x2} {
            set dx $offset
          }
        }
        if {$dx eq ""} {
          error "move supply: via at ([expr {$x / double($microns)}], [expr {$y / double($microns)}]) on [$inst getName] lands on no strap"
        }
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
        incr moved
      }
    }
  }
}
puts "move supply: $moved vias moved"
write_db $::env(OUT)
