set channel_clocks {clk_ch0 clk_ch1 clk_ch2 clk_ch3}

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
foreach clock $channel_clocks {
  create_clock -name $clock -period 937.65 [get_ports $clock]
}
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 28 [get_clocks $channel_clocks]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks [list clk_core {*}$channel_clocks hclk]]

# functional clocks through the scan muxes
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional inputs and clock gates follow their enables. The timer keeps
# the scan flops' SI checks under this case, so hold repair in this mode also covers the chains.
set_case_analysis 0 [get_ports scan_en]

# The partition's tags stop at 47, so the top tag bit of each command is tied low inside it and its
# timing view gives that pin no arc.
set_case_analysis 0 [get_pins {u_chan*/cmd_data[47]}]

source constraints/rdc_common.tcl

# the SRAM views are typical only, so their delays carry 10% at every corner
foreach sram {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# host controller clock
# The controller's flops land about 595 ps after clk_core at the slow corner, so the host ports are
# also timed against a virtual clock with that latency. A tree later than the controller's then
# shows as a setup miss and an earlier one as a hold miss. The typical and fast figures scale
# 595 ps by the kit's delay ratio for LVT clock buffers (0.72 and 0.56). A session with several
# corners, as in the flow, checks only setup against the slow figure, and before the tree both
# clocks are ideal.
create_clock -name clk_host -period 1000
set_clock_uncertainty -setup 30 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]
set host_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "several"}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency [dict get {slow 595 typical 427 fast 333 several 595} $host_role] [get_clocks clk_host]
}

source /opt/signoff/sdc.tcl
foreach clock [list clk_core {*}$channel_clocks hclk] {
  dict set outside $clock [at_mean_arrival $clock]
}

# host request and response ports
set core_outside [dict get $outside clk_core]
set request_inputs [get_ports {req_valid req_addr* req_lines* req_tag* req_opcode*}]
set response_outputs [get_ports {rsp_valid rsp_data* rsp_tag* rsp_opcode* rsp_lines* rsp_index* rsp_poison}]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 400 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]
set_input_delay {*}$core_outside -max 450 [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_outside -max 450 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# the same budgets against the controller's clock
set_input_delay -clock clk_host -max 400 -add_delay $request_inputs
set_output_delay -clock clk_host -max 400 -add_delay [get_ports req_ready]
set_input_delay -clock clk_host -max 450 -add_delay [get_ports rsp_ready]
set_output_delay -clock clk_host -max 450 -add_delay $response_outputs
if {$host_role ne "several"} {
  set_input_delay -clock clk_host -min 0 -add_delay $request_inputs
  set_output_delay -clock clk_host -min 0 -add_delay [get_ports req_ready]
  set_input_delay -clock clk_host -min 0 -add_delay [get_ports rsp_ready]
  set_output_delay -clock clk_host -min 0 -add_delay $response_outputs
}

# channel ports
# clk_chN reaches no register of the top's own, so these ports count from a virtual clock at the
# mean arrival of clk_chN at partition N's registers (constraints/rdc_top_channels.tcl). As for the
# host ports, a session with several corners checks only setup against it.
source constraints/rdc_top_channels.tcl
foreach clock $channel_clocks {
  dict set port_clock $clock [channel_port_clock $clock 937.65 28 8]
}
foreach clock $channel_clocks {
  set channel [string index $clock end]
  set phy [dict get $port_clock $clock]
  channel_budget input $phy 470 [get_ports ch${channel}_rd_*]
  channel_budget input $phy 420 [get_ports ch${channel}_cmd_credit]
  channel_budget output $phy 420 [get_ports [list ch${channel}_cmd_valid ch${channel}_cmd_data*]]
}

# configuration port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}[dict get $outside hclk] -max 1600 $ahb_inputs
set_input_delay {*}[dict get $outside hclk] -min 0 $ahb_inputs
set_output_delay {*}[dict get $outside hclk] -max 1600 $ahb_outputs
set_output_delay {*}[dict get $outside hclk] -min 0 $ahb_outputs

# scan ports
# Scan pins are static in functional operation. Each one is timed against its chain's clock with
# a small budget, which keeps the chain ends constrained and inside the flow's hold repair.
set chain_clocks {}
foreach clock $channel_clocks {
  lappend chain_clocks clk_core {*}[lrepeat 5 $clock]
}
lappend chain_clocks clk_core clk_core clk_core hclk
set chain 0
foreach clock $chain_clocks {
  if {$clock in $channel_clocks} {
    # a partition's channel-clock chain, whose registers lie only in the partition
    channel_budget input [dict get $port_clock $clock] 200 [get_ports scan_in\[$chain\]]
    channel_budget output [dict get $port_clock $clock] 200 [get_ports scan_out\[$chain\]]
  } else {
    set_input_delay {*}[dict get $outside $clock] -max 200 [get_ports scan_in\[$chain\]]
    set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}[dict get $outside $clock] -max 200 [get_ports scan_out\[$chain\]]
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
