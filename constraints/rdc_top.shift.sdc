set channel_clocks {clk_ch0 clk_ch1 clk_ch2 clk_ch3}

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# scan_clk at every functional root
set_case_analysis 1 [get_ports scan_mode]
# scan flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Each scan mux output carries scan_clk under its functional name. The roots feed trees balanced
# apart (clk_core 595 ps, clk_chN 350 ps), so the domains keep their functional crossings in shift.
create_generated_clock -name clk_core -source [get_ports scan_clk] -divide_by 1 [get_pins *u_core_mux.u_mux/Y]
foreach clock $channel_clocks {
  set channel [string index $clock end]
  # the root of channel clock N
  create_generated_clock -name $clock -source [get_ports scan_clk] -divide_by 1 [get_pins *g_ch_mux*$channel*.u_mux.u_mux/Y]
}
# the register block root
create_generated_clock -name hclk -source [get_ports scan_clk] -divide_by 1 [get_pins *u_hclk_mux.u_mux/Y]

set shift_clocks [list scan_clk clk_core {*}$channel_clocks hclk]
set_clock_uncertainty -setup 100 [get_clocks $shift_clocks]
set_clock_uncertainty -hold 8 [get_clocks $shift_clocks]

# The partition's tags stop at 47, so the top tag bit of each command is tied low inside it and its
# timing view gives that pin no arc.
set_case_analysis 0 [get_pins {u_chan*/cmd_data[47]}]

source constraints/rdc_common.tcl

# the SRAM views are typical only, so their delays carry 10% at every corner
foreach sram {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

source /opt/signoff/sdc.tcl
foreach clock [list clk_core {*}$channel_clocks hclk] {
  dict set outside $clock [at_mean_arrival $clock]
}

# ports
# The tester holds or samples every port within 2000 ps of the edge, against the tree that the port
# serves in functional operation. clk_chN reaches no register of the top's own, so channel N's
# ports and its partition's channel-clock chains count from a virtual clock at the mean arrival of
# clk_chN at partition N's registers (constraints/rdc_top_channels.tcl).
source constraints/rdc_top_channels.tcl
foreach clock $channel_clocks {
  dict set port_clock $clock [channel_port_clock $clock 10000 100 8]
}
set port_groups [list clk_core {req_* rsp_*} hclk ahb_*]
foreach {clock pattern} $port_groups {
  set_input_delay {*}[dict get $outside $clock] -max 2000 [get_ports $pattern -filter "direction == input"]
  set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports $pattern -filter "direction == input"]
  set_output_delay {*}[dict get $outside $clock] -max 2000 [get_ports $pattern -filter "direction == output"]
  set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports $pattern -filter "direction == output"]
}
foreach clock $channel_clocks {
  set pattern ch[string index $clock end]_*
  channel_budget input [dict get $port_clock $clock] 2000 [get_ports $pattern -filter "direction == input"]
  channel_budget output [dict get $port_clock $clock] 2000 [get_ports $pattern -filter "direction == output"]
}

# scan ports
set chain_clocks {}
foreach clock $channel_clocks {
  lappend chain_clocks clk_core {*}[lrepeat 5 $clock]
}
lappend chain_clocks clk_core clk_core clk_core hclk
set chain 0
foreach clock $chain_clocks {
  if {$clock in $channel_clocks} {
    channel_budget input [dict get $port_clock $clock] 2000 [get_ports scan_in\[$chain\]]
    channel_budget output [dict get $port_clock $clock] 2000 [get_ports scan_out\[$chain\]]
  } else {
    set_input_delay {*}[dict get $outside $clock] -max 2000 [get_ports scan_in\[$chain\]]
    set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}[dict get $outside $clock] -max 2000 [get_ports scan_out\[$chain\]]
    set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports scan_out\[$chain\]]
  }
  incr chain
}

# reset pins
# The raw resets are asynchronous and reach only reset synchronizers, here and in the partitions.
set reset_inputs [get_ports {rst_core_n rst_ch0_n rst_ch1_n rst_ch2_n rst_ch3_n hresetn}]
set_max_delay 900 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# zero delays give the first synchronizer stages a clock to be checked against, and the bound
# above still decides the paths
set_input_delay -clock clk_core 0 [get_ports {rst_core_n rst_ch0_n rst_ch1_n rst_ch2_n rst_ch3_n}]
foreach channel {0 1 2 3} {
  set_input_delay -clock clk_ch$channel -add_delay 0 [get_ports rst_ch${channel}_n]
}
set_input_delay -clock hclk 0 [get_ports hresetn]

# clock domain crossings
# Every crossing is a synchronizer, a Gray count or held data qualified by a synchronized
# handshake, so only its flight time is bounded and its hold check has no meaning.
foreach clock $channel_clocks {
  # partition wake and down status into the free-running core branch
  set_max_delay 900 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks clk_core]
  # Gray-coded event counts and down status into the register block
  set_max_delay 900 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks hclk]
}
# configuration handshake and its held data into the core
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# handshake acknowledge and core reset status into the register block
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
