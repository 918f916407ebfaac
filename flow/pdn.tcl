source flow/common.tcl

read_db $out/floorplan.odb
global_connect
source flow/$level/pdn.tcl
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net
}
stage_done pdn
