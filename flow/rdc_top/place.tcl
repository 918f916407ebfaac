set place_density 0.62
set place_pad 0

set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0

# The top buffers its ports here rather than in the shared input-only step.
set buffer_input_ports 0
set port_buffer_cell BUFx4f_ASAP7_75t_L
set clock_port_buffer_cell BUFx12f_ASAP7_75t_L

# Port buffers
# Every port that switches gets a buffer of its own at its pin, outputs included, since a channel's
# command pins and the partitions' chain ends would otherwise reach the pins straight from a
# partition. buffer_ports leaves out the clock inputs and the inputs held by case analysis, which
# get theirs by insert_buffer. All are kept out of placement's repair, which would take them off
# critical ports; later stages repair setup without buffer removal. Global placement reads these
# settings too, before any cell is placed, and buffers nothing.
proc port_buffer_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
}
proc standard_cells_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      return [$inst isPlaced]
    }
  }
  return 0
}
if {[standard_cells_placed]} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
  set block [ord::get_db_block]
  foreach {name cell} [list clk_core $clock_port_buffer_cell clk_ch0 $clock_port_buffer_cell \
    clk_ch1 $clock_port_buffer_cell clk_ch2 $clock_port_buffer_cell clk_ch3 $clock_port_buffer_cell \
    hclk $clock_port_buffer_cell scan_clk $clock_port_buffer_cell scan_mode $port_buffer_cell \
    scan_en $port_buffer_cell] {
    set bterm [$block findBTerm $name]
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [port_buffer_location $bterm] \
      -buffer_name ${name}_port_buffer
  }
  set port_buffers 0
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
      # buffer_ports leaves a buffer by its loads, up to 170 um from the pin
      set microns [[ord::get_db_tech] getDbUnitsPerMicron]
      lassign [port_buffer_location $bterm] x y
      $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
      $inst setDoNotTouch 1
      incr port_buffers
    } else {
      lappend unbuffered [$bterm getName]
    }
  }
  puts "port buffers: $port_buffers; ports without one: [llength $unbuffered] [lrange $unbuffered 0 9]"
}
