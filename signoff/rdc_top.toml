include = "signoff/rdc_top.limits.toml"
design = "designs/rdc_top.json"
patience = 4

[files]
synth = "build/rdc_top/synth.v"
odb = "build/rdc_top/final.odb"
gds = "build/rdc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_top.shift.sdc"]

# In shift each scan mux output carries scan_clk under the name of its functional clock.
[[timing.clock]]
name = ["clk_core", "clk_ch0", "clk_ch1", "clk_ch2", "clk_ch3", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# the controller's clock of the host ports
[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan pins are static in functional operation and get a small budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# the tester's budget of the scan ports also holds the functional ports in shift
[[timing.port]]
name = ["req_*", "rsp_*", "ch*_rd_*", "ch*_cmd_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rdc_chan"
lef = "build/rdc_chan/views/rdc_chan.lef"
gds = "build/rdc_chan/views/rdc_chan.gds"
lib = { slow = "build/rdc_chan/views/rdc_chan_ss.lib", typical = "build/rdc_chan/views/rdc_chan_tt.lib", fast = "build/rdc_chan/views/rdc_chan_ff.lib" }

[[crossing]]
scheme = "other"
from = ["rst_ch0_n", "rst_ch1_n", "rst_ch2_n", "rst_ch3_n"]
to = ["u_chan*.rst_ch_n"]
reason = "raw channel reset pin, synchronized inside the partition, whose own run checks that synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ch0_n", "rst_ch1_n", "rst_ch2_n", "rst_ch3_n", "hresetn"]
modes = ["func"]
reason = "raw reset pins, each synchronized in every domain of the top that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ch0_n", "rst_ch1_n", "rst_ch2_n", "rst_ch3_n", "hresetn"]
modes = ["shift"]
reason = "in shift the reset synchronizer flops are links of a chain and take scan_in"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*.wake", "u_chan*.stat_down"]
reason = "wake and down levels of the partitions, synchronized on the free-running core branch and in the register block"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*.stat_timeout_gray*", "u_chan*.stat_error_gray*", "u_chan*.stat_late_gray*", "u_chan*.stat_unexp_gray*"]
reason = "Gray-coded event counts of the partitions, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_reset.stage*", "u_clocks.u_hclk_reset.stage*"]
reason = "reset state of the other side of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.send_toggle_reg", "u_regs.receive_toggle_reg"]
reason = "toggle handshake of the configuration between hclk and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.send_ch_enable*", "u_regs.send_timeout*"]
reason = "configuration held in the hclk domain until the core echoes its toggle"

[[crossing]]
scheme = "static"
from = ["u_chan*.cmd_data[47]"]
reason = "the top bit of the command tag is constant 0 with 48 tags"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched after synthesis"

[power]
workload = "test=workload"
# Bump sites on a 40 um pitch over the planned 520 x 226 um die, alternating VDD and VSS by column.
# Each site sits on an M9 strap of its own rail.
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 60.0], ["M9", 20.0, 100.0], ["M9", 20.0, 140.0],
  ["M9", 20.0, 180.0], ["M9", 20.0, 220.0], ["M9", 100.0, 20.0], ["M9", 100.0, 60.0],
  ["M9", 100.0, 100.0], ["M9", 100.0, 140.0], ["M9", 100.0, 180.0], ["M9", 100.0, 220.0],
  ["M9", 180.0, 20.0], ["M9", 180.0, 60.0], ["M9", 180.0, 100.0], ["M9", 180.0, 140.0],
  ["M9", 180.0, 180.0], ["M9", 180.0, 220.0], ["M9", 260.0, 20.0], ["M9", 260.0, 60.0],
  ["M9", 260.0, 100.0], ["M9", 260.0, 140.0], ["M9", 260.0, 180.0], ["M9", 260.0, 220.0],
  ["M9", 340.0, 20.0], ["M9", 340.0, 60.0], ["M9", 340.0, 100.0], ["M9", 340.0, 140.0],
  ["M9", 340.0, 180.0], ["M9", 340.0, 220.0], ["M9", 420.0, 20.0], ["M9", 420.0, 60.0],
  ["M9", 420.0, 100.0], ["M9", 420.0, 140.0], ["M9", 420.0, 180.0], ["M9", 420.0, 220.0],
  ["M9", 500.0, 20.0], ["M9", 500.0, 60.0], ["M9", 500.0, 100.0], ["M9", 500.0, 140.0],
  ["M9", 500.0, 180.0], ["M9", 500.0, 220.0],
]
sources.VSS = [
  ["M9", 60.0, 20.0], ["M9", 60.0, 60.0], ["M9", 60.0, 100.0], ["M9", 60.0, 140.0],
  ["M9", 60.0, 180.0], ["M9", 60.0, 220.0], ["M9", 140.0, 20.0], ["M9", 140.0, 60.0],
  ["M9", 140.0, 100.0], ["M9", 140.0, 140.0], ["M9", 140.0, 180.0], ["M9", 140.0, 220.0],
  ["M9", 220.0, 20.0], ["M9", 220.0, 60.0], ["M9", 220.0, 100.0], ["M9", 220.0, 140.0],
  ["M9", 220.0, 180.0], ["M9", 220.0, 220.0], ["M9", 300.0, 20.0], ["M9", 300.0, 60.0],
  ["M9", 300.0, 100.0], ["M9", 300.0, 140.0], ["M9", 300.0, 180.0], ["M9", 300.0, 220.0],
  ["M9", 380.0, 20.0], ["M9", 380.0, 60.0], ["M9", 380.0, 100.0], ["M9", 380.0, 140.0],
  ["M9", 380.0, 180.0], ["M9", 380.0, 220.0], ["M9", 460.0, 20.0], ["M9", 460.0, 60.0],
  ["M9", 460.0, 100.0], ["M9", 460.0, 140.0], ["M9", 460.0, 180.0], ["M9", 460.0, 220.0],
]
