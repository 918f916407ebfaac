set place_density 0.66
set place_pad 0

set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0

set buffer_input_ports 1
set port_buffer_cell BUFx4f_ASAP7_75t_L
