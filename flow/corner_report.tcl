source flow/common.tcl
source flow/timing_report.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)

# one corner a session, as sign-off reads it
read_libraries [string toupper $corner]
read_db $out/$stage.odb
source flow/$level/cts.tcl
source flow/$level/route.tcl
set_wire_rc -clock -layer $cts_wire_layer

# parasitics ahead of the constraints, whose port budgets count from the register nearest the
# clock's mean arrival on the wires as read (see the ECO stage)
if {$stage eq "grt"} {
  read_spef $out/${stage}_$corner.spef
} elseif {$stage eq "route"} {
  read_spef $out/route.spef
}
set ::clock_tree_built 1
read_constraints
if {$stage ni {grt route}} {
  estimate_parasitics -placement
}
report_stage_timing $out/${stage}_$corner
