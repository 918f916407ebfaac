set place_density 0.62
set place_pad 0

set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0

set buffer_input_ports 0
