source flow/common.tcl

read_db $out/grt.odb
source flow/$level/route.tcl

# Fillers and decaps go in ahead of the router, so that it routes around their shapes.
set fill_cells {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $out/route_antennas.rpt
stage_done route

# parasitics for the flow's own corner reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef
