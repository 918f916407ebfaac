source flow/common.tcl

read_libraries SS
read_physical
read_verilog $out/synth.v
link_design $level
set_dont_use $dont_use_cells

source flow/scan_swap.tcl
define_supplies

# outline, rows, tracks, macros
source flow/$level/floorplan.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
global_connect

# pins by side; the placer refines their order once the cells have a place. A level with a pin
# map keeps the pins that it lists, where the top was routed to them.
source flow/$level/pins.tcl
if {[info exists pin_map]} {
  source $pin_map
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance
}

report_design_area
stage_done floorplan
