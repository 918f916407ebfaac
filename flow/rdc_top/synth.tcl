set synth_top rdc_top
set synth_blackboxes {rdc_chan}
set synth_params {}
set map_memories_early 1

# ABC's target leaves the core period's clock to output, setup, uncertainty and wires
set abc_delay_ps 760

# narrower enables stay as a mux in front of each flop
set clock_gate_min_bits 4

# the response register, which rsp_ready steers
set port_steered_enables {u_pick.rsp_load}
