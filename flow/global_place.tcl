source flow/common.tcl

read_libraries SS
read_db $out/pdn.odb
read_constraints
source flow/$level/place.tcl

# a first placement without the pins gives their order along each side, unless a pin map
# holds them
source flow/$level/pins.tcl
if {![info exists pin_map]} {
  global_placement -skip_io -density $place_density -pad_left $place_pad -pad_right $place_pad
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance
}

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad
global_connect
stage_done gpl
