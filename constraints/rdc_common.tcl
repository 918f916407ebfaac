# port drivers and loads
# A partition's timing view is written without drivers, because write_timing_model would count the
# clock pin's driver into every arc and the top's own cells drive those pins.
if {![info exists ::partition_view] || !$::partition_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
