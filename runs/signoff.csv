name,figure,value
rdc_chan,bench_cycles,4942
rdc_chan,bench_read_gbps,63.49
rdc_chan,bench_read_gbps_110,50.14
rdc_chan,bench_read_gbps_110_window_end_ns,3817
rdc_chan,bench_read_gbps_110_window_start_ns,1817
rdc_chan,bench_read_gbps_window_end_ns,3817
rdc_chan,bench_read_gbps_window_start_ns,1817
rdc_chan,cell_area_um2,9819.56
rdc_chan,core_area_um2,17492.3
rdc_chan,die_area_um2,17780.3
rdc_chan,excepted_endpoints,5308
rdc_chan,exceptions,14
rdc_chan,hold_slack_ns,0.005608
rdc_chan,max_delays_ns,0.9
rdc_chan,period_ns,1
rdc_chan,power_mw,16.973
rdc_chan,setup_slack_ns,0.001439
rdc_chan,synth_cells,33636
rdc_chan,timed_endpoints,68718
rdc_chan,wire_length_um,418768
rdc_top,bench_cycles,4942
rdc_top,bench_read_gbps,63.49
rdc_top,bench_read_gbps_110,50.14
rdc_top,bench_read_gbps_110_window_end_ns,3817
rdc_top,bench_read_gbps_110_window_start_ns,1817
rdc_top,bench_read_gbps_window_end_ns,3817
rdc_top,bench_read_gbps_window_start_ns,1817
rdc_top,cell_area_um2,6159.89
rdc_top,core_area_um2,167524
rdc_top,die_area_um2,171390
rdc_top,excepted_endpoints,1196
rdc_top,exceptions,26
rdc_top,hold_slack_ns,0.00508
rdc_top,max_delays_ns,0.9
rdc_top,period_ns,1
rdc_top,power_mw,152.508
rdc_top,setup_slack_ns,0.01888
rdc_top,synth_cells,24086
rdc_top,timed_endpoints,36148
rdc_top,wire_length_um,1.02602e+06
