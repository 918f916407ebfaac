# clocks
# Both clock pins carry scan_clk in shift. The top delivers them through different trees
# (595 ps against 350 ps), so the two domains keep their functional crossings here as well.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ch -period 10000 [get_ports clk_ch]
# the tester's own scan_clk at the top's pins, which the partition's ports are not timed against
create_clock -name scan_clk -period 10000

set_clock_uncertainty -setup 100 [get_clocks {clk_core clk_ch scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ch scan_clk}]

# scan flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/rdc_common.tcl

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set channel_outside [at_mean_arrival clk_ch]

# ports
# The top gives the tester 2000 ps at its pins and keeps up to 4000 ps for the route from its
# east edge, so every partition port arrives or is due 6000 ps into the 10000 ps cycle.
set core_inputs [get_ports {issue_valid issue_slot* issue_half issue_addr* issue_kind* fill_ready cfg_* rst_core_n}]
set core_outputs [get_ports {issue_ready fill_valid fill_slot* fill_half fill_status* fill_data* stat_busy}]
set channel_inputs [get_ports {rd_* cmd_credit}]
set channel_outputs [get_ports {cmd_valid cmd_data* stat_down wake stat_*_gray*}]
set_input_delay {*}$core_outside -max 6000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 6000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$channel_outside -max 6000 $channel_inputs
set_input_delay {*}$channel_outside -min 0 $channel_inputs
set_output_delay {*}$channel_outside -max 6000 $channel_outputs
set_output_delay {*}$channel_outside -min 0 $channel_outputs

# Chain ends count from their own chain's clock arrival, as the other ports do, so the top's
# chain wiring carries the hold margin into the partition.
set chain 0
foreach outside [list $core_outside {*}[lrepeat 5 $channel_outside]] {
  set_input_delay {*}$outside -max 6000 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max 6000 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
  incr chain
}

# channel reset pin
# rst_ch_n is the raw asynchronous pin and reaches only its reset synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_ch_n]
# a zero delay gives the first synchronizer stage a clock to be checked against, and the bound
# above still decides the path
set_input_delay -clock clk_ch 0 [get_ports rst_ch_n]
set_false_path -hold -from [get_ports rst_ch_n]

# clock domain crossings
# The request FIFO and completion queue pass Gray pointers through synchronizers and hold their
# words in the writing domain, the fragment store entry is read by a queued tag, and configuration
# and reset status cross by synchronized handshakes. Only the flight time is bounded, and the
# hold check has no meaning.

# core side into the channel side, flight time only
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ch]
# no hold check on a synchronized crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ch]

# channel side into the core side, flight time only
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks clk_core]
# no hold check on a synchronized crossing
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks clk_core]
