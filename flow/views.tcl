source flow/common.tcl
set views $out/views

source flow/views_arrival.tcl
set corner $::env(CORNER)

if {$corner eq "lef"} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# One corner a session, or every view gets the slow clock-to-output. The clock port's driving
# cell would count into every arc, so the constraints leave drivers out for a view.
read_libraries [string toupper $corner]
read_db $out/final.odb
set ::partition_view 1
set ::clock_tree_built 1
read_constraints
read_spef $out/final.spef

# models by clock pin slew
# Without a driver the clock pins would see an ideal edge, while the top's clock nets reach them
# with 15 to 120 ps, which moves every clocked arc by up to 20 ps. write_timing_model takes one
# slew, so a model is written at each slew and the view's tables run over the clock pin's slew.
# No timing query may come before the last model, since the model reuses arrivals that an
# earlier search left with the constraints' output loads.
set clock_ports [get_ports {clk_core clk_ch}]
set clock_slews {10 40 80 160}
set models {}
foreach slew $clock_slews {
  set_input_transition $slew $clock_ports
  set model $views/${level}_${corner}_slew$slew.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $model
  lappend models $model
}

# clock arrival for the top's channel port budgets, at the slew of the top's clk_chN pins
write_register_arrival $views/${level}_${corner}_arrival.tcl $corner $clock_ports 15 $clock_slews

# Input checks with the constraints' derates, by data pin slew as well as clock pin slew: the
# models have neither (input_check_growth). This leaves the derates at 1.
set data_slews {10 40 80 160 320}
set growth [input_check_growth [model_input_checks [lindex $models 0]] $clock_ports $clock_slews $data_slews]

# early arrivals, without derates or outside loads as in the models
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_load 0 [all_outputs]
read_spef $out/final.spef
set spreads {}
foreach slew $clock_slews {
  set_input_transition $slew $clock_ports
  lappend spreads [output_arrival_spread]
}

merge_slew_models $models $clock_slews $spreads $data_slews $growth $views/${level}_$corner.lib
file delete {*}$models
