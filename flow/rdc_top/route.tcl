# The partitions route to M5 and the top's M6 and M7 straps run over them, so the top's
# signals take M2 to M7. Clocks take M6 and M7, whose 12 ohm/um is about 60% of M4's and M5's,
# since the partition branches run 300 to 410 um from the trunk (T08: partition pins 326 to
# 367 ps at SS after detailed routing, with the tree estimated on M6).
set route_signal_layers M2-M7
set route_clock_layers M6-M7
set route_adjustment 0.25
set route_iterations 30
set route_end_iteration 64

# Hold repair at global route had not left its first iteration after 40 minutes on the partition
# views of T01 (730 endpoints, worst -212 ps at SS). With the regional tree balanced to the current
# views T04 left 65 endpoints at SS (worst -81 ps), so it runs again here, ahead of detailed
# routing.
set route_hold_repair 1

# The post-route ECO routes every net again, and on T05 its setup at SS fell from met to -40.4 ps
# on 52 endpoints: a 55-load enable net from rsp_ready took 237 ps of wire once rerouted. Its setup
# repair keeps 20 ps in hand for the reroute.
set eco_setup_margin 20
