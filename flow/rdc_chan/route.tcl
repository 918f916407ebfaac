# The partition routes to M5, and the top's M6 and M7 straps run over it.
set route_signal_layers M2-M5
set route_clock_layers M4-M5
set route_adjustment 0.25
set route_iterations 30
set route_end_iteration 64
