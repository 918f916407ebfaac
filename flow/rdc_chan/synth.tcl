set synth_top rdc_chan
set synth_blackboxes {}
set synth_params {}

# ABC's target leaves the channel period's clock to output, setup, uncertainty and wires
set abc_delay_ps 700

# narrower enables stay as a mux in front of each flop
set clock_gate_min_bits 4

# the fill output register, which fill_ready steers
set port_steered_enables {u_done.take}
