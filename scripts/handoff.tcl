source flow/platform.tcl
set step $::env(HANDOFF_STEP)
set level $::env(HANDOFF_LEVEL)

# cell libraries of one corner, with the clock gates' conditional arcs removed (handoff.mk)
proc read_corner_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner] $::macro_libs] {
    if {[string match *_SEQ_* $lib]} {
      set lib $::env(HANDOFF_SEQ_DIR)/[file tail $lib]
    }
    read_liberty $lib
  }
  if {$::level eq "rdc_top"} {
    read_liberty $::env(HANDOFF_BLOCK_LIB)
  }
}

proc read_parasitics {file} {
  set channel [open $file]
  set divider /
  for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# abstract and the netlist with physical-only cells and supplies
if {$step eq "abstract"} {
  read_db $::env(HANDOFF_ODB)
  if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  }
  write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
  exit
}

set corner $::env(HANDOFF_CORNER)
read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)
read_parasitics $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# one mode and corner of the project's constraints, written out as the timer holds them
if {$step eq "constraints"} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  # a load on a supply port stops the timer, and all_outputs holds them in a database
  foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::supply_$command
    proc ::sta::set_$command {port args} [format {
      if {[port_direction $port] ni {power ground}} {
        supply_%s $port {*}$args
      }
    } $command]
  }
  source $::env(HANDOFF_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

  # early and late clock arrival at each register that port delays count from
  if {[info exists ::env(HANDOFF_ARRIVALS)]} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set channel [open $::env(HANDOFF_ARRIVALS) w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set clock [lindex [split $key ,] 0]
      set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
      set times {}
      foreach side {min max} {
        dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
          if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
            lappend times [format %.4f [sta::time_sta_ui $time]]
          }
        }
      }
      if {[llength $times] != 2} {
        error "no single early and late arrival of $clock at [lindex [split $key ,] 1]"
      }
      puts $channel [join [list $clock {*}$times] \t]
    }
    close $channel
  }
  exit
}

# Liberty view of one corner, from the package's constraints
# write_timing_model would count a port's driving cell into every arc, the clock ports' included,
# so the view is written without them, and its input checks are then grown as the partition's are.
if {$step eq "views"} {
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  set ::rdc_corner $corner
  read_sdc $::env(HANDOFF_SDC)
  set model $::env(HANDOFF_OUT).model
  write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $model
  # The model has no derates and an ideal edge at each data pin, so its input checks are grown
  # by the level's own timing with derates, over the data pin's slew (flow/views_arrival.tcl).
  # The clock pins keep the constraints' ideal edge, as in the model.
  source flow/views_arrival.tcl
  set checks [model_input_checks $model]
  set clock_ports [get_ports [lsort -unique [concat {*}[dict values $checks]]]]
  set data_slews {10 40 80 160 320}
  set growth [input_check_growth $checks $clock_ports 0 $data_slews]
  grow_scalar_checks $model $data_slews $growth $::env(HANDOFF_OUT)
  file delete $model
  exit
}

error "unknown step $step"
