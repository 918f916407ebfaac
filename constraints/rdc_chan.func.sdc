# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ch -period 937.65 [get_ports clk_ch]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ch}]

# Scan flops take their functional inputs and clock gates follow their enables. The timer keeps
# the scan flops' SI checks under this case, so hold repair in this mode also covers the chains.
set_case_analysis 0 [get_ports scan_en]

source constraints/rdc_common.tcl

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set channel_outside [at_mean_arrival clk_ch]

# core side ports
# Every core side port is registered next to its pin, and the top needs most of the cycle to
# cross the spine, so the partition keeps 250 ps of each 1000 ps cycle. Inputs arrive 750 ps
# after the clock and outputs must leave 750 ps before the next one.
set core_inputs [get_ports {issue_valid issue_slot* issue_half issue_addr* issue_kind* cfg_* rst_core_n}]
set core_outputs [get_ports {issue_ready fill_valid fill_slot* fill_half fill_status* fill_data* stat_busy}]
set_input_delay {*}$core_outside -max 750 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# fill_ready steers the 267 flops of the fill output register. At the top it is one AND of the
# crossbar's own flops beside the partition's north edge, so it arrives by 550 ps.
set_input_delay {*}$core_outside -max 550 [get_ports fill_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fill_ready]
set_output_delay {*}$core_outside -max 750 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# channel ports
# Between the partition and the top's channel pins lie only the port buffer in the south strip
# and about 12 um of wire, so the top's budgets (read 470 ps, command 420 ps) grow by 50 ps.
set_input_delay {*}$channel_outside -max 520 [get_ports rd_*]
set_input_delay {*}$channel_outside -min 0 [get_ports rd_*]
set_input_delay {*}$channel_outside -max 470 [get_ports cmd_credit]
set_input_delay {*}$channel_outside -min 0 [get_ports cmd_credit]
set_output_delay {*}$channel_outside -max 470 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$channel_outside -min 0 [get_ports {cmd_valid cmd_data*}]

# channel status ports
# These reach the top's synchronizers, whose crossing bound also covers the spine,
# so the partition keeps about 210 ps from its clock to the pin.
set status_outputs [get_ports {stat_down wake stat_*_gray*}]
set_output_delay {*}$channel_outside -max 700 $status_outputs
set_output_delay {*}$channel_outside -min 0 $status_outputs

# scan ports
# Scan pins are static in functional operation. Each one is timed against its chain's clock, which
# keeps the chain ends constrained and inside the flow's hold repair. The top keeps 200 ps at its
# pins and up to 400 ps for the route from its east edge, so the pins are timed at 600 ps.
set chain 0
foreach outside [list $core_outside {*}[lrepeat 5 $channel_outside]] {
  set_input_delay {*}$outside -max 600 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max 600 [get_ports scan_out\[$chain\]]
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
