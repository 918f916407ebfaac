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

# In shift each scan mux output carries scan_clk under the name of its functional clock, and the
# channel ports' virtual clocks run at the scan period.
[[timing.clock]]
name = ["clk_core", "clk_ch0", "clk_ch1", "clk_ch2", "clk_ch3", "hclk", "clk_ch0_phy", "clk_ch1_phy", "clk_ch2_phy", "clk_ch3_phy"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# the controller's clock of the host ports
[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Channel N's ports count from a virtual clock at the mean arrival of clk_chN at partition N's
# registers, since clk_chN reaches no register of the top's own.
[[timing.clock]]
name = ["clk_ch0_phy", "clk_ch1_phy", "clk_ch2_phy", "clk_ch3_phy"]
modes = ["func"]
period_ns = 0.93765
uncertainty_ns = [0.008, 0.028]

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
gds = "build/rdc_chan/final.gds"
lib = { slow = "build/rdc_chan/views/rdc_chan_ss.lib", typical = "build/rdc_chan/views/rdc_chan_tt.lib", fast = "build/rdc_chan/views/rdc_chan_ff.lib" }

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "Configuration registers (interface specification): every access completes with an OKAY response, and above bit 15 only the ID register holds data, whose value 0x52444301 has these bits at 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "Configuration registers (interface specification): ahb_hsize is not decoded and every access takes the whole word, a transfer is taken on ahb_htrans[1], and no writable field is wider than bits 7:0"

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
from = ["rst_ch0_n", "rst_ch1_n", "rst_ch2_n", "rst_ch3_n"]
modes = ["shift"]
reason = "in shift the reset synchronizer flops are links of a chain and take scan_in; every clock comes from scan_clk, so only the channel resets, which the shift SDC times against clk_core and their channel clock, cross"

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
# Bump sites on a 40 um grid, columns alternating between VDD and VSS, each on an M9 strap of its
# own rail; generated by scripts/bump_sources.tcl from the top's power grid (die 618.35 x 271.08 um, 48 bump sites a rail).
sources.VDD = [
  ["M9", 48.160, 35.540], ["M9", 48.160, 75.540], ["M9", 48.160, 115.540], ["M9", 48.160, 155.540],
  ["M9", 48.160, 195.540], ["M9", 48.160, 235.540], ["M9", 128.160, 35.540],
  ["M9", 128.160, 75.540], ["M9", 128.160, 115.540], ["M9", 128.160, 155.540],
  ["M9", 128.160, 195.540], ["M9", 128.160, 235.540], ["M9", 208.160, 35.540],
  ["M9", 208.160, 75.540], ["M9", 208.160, 115.540], ["M9", 208.160, 155.540],
  ["M9", 208.160, 195.540], ["M9", 208.160, 235.540], ["M9", 288.160, 35.540],
  ["M9", 288.160, 75.540], ["M9", 288.160, 115.540], ["M9", 288.160, 155.540],
  ["M9", 288.160, 195.540], ["M9", 288.160, 235.540], ["M9", 368.160, 35.540],
  ["M9", 368.160, 75.540], ["M9", 368.160, 115.540], ["M9", 368.160, 155.540],
  ["M9", 368.160, 195.540], ["M9", 368.160, 235.540], ["M9", 448.160, 35.540],
  ["M9", 448.160, 75.540], ["M9", 448.160, 115.540], ["M9", 448.160, 155.540],
  ["M9", 448.160, 195.540], ["M9", 448.160, 235.540], ["M9", 528.160, 35.540],
  ["M9", 528.160, 75.540], ["M9", 528.160, 115.540], ["M9", 528.160, 155.540],
  ["M9", 528.160, 195.540], ["M9", 528.160, 235.540], ["M9", 608.160, 35.540],
  ["M9", 608.160, 75.540], ["M9", 608.160, 115.540], ["M9", 608.160, 155.540],
  ["M9", 608.160, 195.540], ["M9", 608.160, 235.540],
]
sources.VSS = [
  ["M9", 86.160, 35.540], ["M9", 86.160, 75.540], ["M9", 86.160, 115.540], ["M9", 86.160, 155.540],
  ["M9", 86.160, 195.540], ["M9", 86.160, 235.540], ["M9", 166.160, 35.540],
  ["M9", 166.160, 75.540], ["M9", 166.160, 115.540], ["M9", 166.160, 155.540],
  ["M9", 166.160, 195.540], ["M9", 166.160, 235.540], ["M9", 246.160, 35.540],
  ["M9", 246.160, 75.540], ["M9", 246.160, 115.540], ["M9", 246.160, 155.540],
  ["M9", 246.160, 195.540], ["M9", 246.160, 235.540], ["M9", 326.160, 35.540],
  ["M9", 326.160, 75.540], ["M9", 326.160, 115.540], ["M9", 326.160, 155.540],
  ["M9", 326.160, 195.540], ["M9", 326.160, 235.540], ["M9", 406.160, 35.540],
  ["M9", 406.160, 75.540], ["M9", 406.160, 115.540], ["M9", 406.160, 155.540],
  ["M9", 406.160, 195.540], ["M9", 406.160, 235.540], ["M9", 486.160, 35.540],
  ["M9", 486.160, 75.540], ["M9", 486.160, 115.540], ["M9", 486.160, 155.540],
  ["M9", 486.160, 195.540], ["M9", 486.160, 235.540], ["M9", 566.160, 35.540],
  ["M9", 566.160, 75.540], ["M9", 566.160, 115.540], ["M9", 566.160, 155.540],
  ["M9", 566.160, 195.540], ["M9", 566.160, 235.540],
]
