# share of SLVT cells of one level
# usage: ODB=build/rdc_chan/final.odb openroad -no_init -exit scripts/vt_share.tcl
# Counted are the level's own standard cells with a function: logic, flops, clock gates, buffers,
# delay cells and ties. Taps, fill and decap cells have no threshold choice that matters and are
# left out, and so are SRAMs and partitions, whose cells each level counts for itself.

read_db $::env(ODB)
set block [ord::get_db_block]
set most_slvt 32.0

set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
puts [format "read %s: %d standard cells with a function (no taps, fill, decap or macros), LVT %d, RVT %d, SLVT %d" $::env(ODB) $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]

set failures 0
proc result {name ok text} {
  global failures
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    incr failures
    puts "FAIL  $name: $text"
  }
}
result flavour [expr {[llength $unknown] == 0}] \
  "cells of no known threshold flavour: [llength $unknown] [lrange [lsort -unique $unknown] 0 9]"
result slvt_share [expr {$total > 0 && $share <= $most_slvt}] \
  [format "%.1f%% of %d cells, at most %.0f%%" $share $total $most_slvt]

puts "2 checks, $failures failed"
if {$failures} {
  exit 1
}
