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
# Bump sites on a 40 um grid with VDD and VSS in a checkerboard, each bump on a 16 um pad that feeds
# the M9 straps of its own rail under it along its length, at points one strap width apart;
# generated by scripts/bump_sources.tcl from the top's power grid (die 624.78 x 274.32 um, 45 VDD and 45 VSS bump sites, 720 and 720 points).
sources.VDD = [
  ["M9", 40.160, 30.160], ["M9", 40.160, 32.160], ["M9", 40.160, 34.160], ["M9", 40.160, 36.160],
  ["M9", 40.160, 38.160], ["M9", 40.160, 40.160], ["M9", 40.160, 42.160], ["M9", 40.160, 44.160],
  ["M9", 32.160, 30.160], ["M9", 32.160, 32.160], ["M9", 32.160, 34.160], ["M9", 32.160, 36.160],
  ["M9", 32.160, 38.160], ["M9", 32.160, 40.160], ["M9", 32.160, 42.160], ["M9", 32.160, 44.160],
  ["M9", 40.160, 110.160], ["M9", 40.160, 112.160], ["M9", 40.160, 114.160],
  ["M9", 40.160, 116.160], ["M9", 40.160, 118.160], ["M9", 40.160, 120.160],
  ["M9", 40.160, 122.160], ["M9", 40.160, 124.160], ["M9", 32.160, 110.160],
  ["M9", 32.160, 112.160], ["M9", 32.160, 114.160], ["M9", 32.160, 116.160],
  ["M9", 32.160, 118.160], ["M9", 32.160, 120.160], ["M9", 32.160, 122.160],
  ["M9", 32.160, 124.160], ["M9", 40.160, 190.160], ["M9", 40.160, 192.160],
  ["M9", 40.160, 194.160], ["M9", 40.160, 196.160], ["M9", 40.160, 198.160],
  ["M9", 40.160, 200.160], ["M9", 40.160, 202.160], ["M9", 40.160, 204.160],
  ["M9", 32.160, 190.160], ["M9", 32.160, 192.160], ["M9", 32.160, 194.160],
  ["M9", 32.160, 196.160], ["M9", 32.160, 198.160], ["M9", 32.160, 200.160],
  ["M9", 32.160, 202.160], ["M9", 32.160, 204.160], ["M9", 80.160, 70.160], ["M9", 80.160, 72.160],
  ["M9", 80.160, 74.160], ["M9", 80.160, 76.160], ["M9", 80.160, 78.160], ["M9", 80.160, 80.160],
  ["M9", 80.160, 82.160], ["M9", 80.160, 84.160], ["M9", 72.160, 70.160], ["M9", 72.160, 72.160],
  ["M9", 72.160, 74.160], ["M9", 72.160, 76.160], ["M9", 72.160, 78.160], ["M9", 72.160, 80.160],
  ["M9", 72.160, 82.160], ["M9", 72.160, 84.160], ["M9", 80.160, 150.160], ["M9", 80.160, 152.160],
  ["M9", 80.160, 154.160], ["M9", 80.160, 156.160], ["M9", 80.160, 158.160],
  ["M9", 80.160, 160.160], ["M9", 80.160, 162.160], ["M9", 80.160, 164.160],
  ["M9", 72.160, 150.160], ["M9", 72.160, 152.160], ["M9", 72.160, 154.160],
  ["M9", 72.160, 156.160], ["M9", 72.160, 158.160], ["M9", 72.160, 160.160],
  ["M9", 72.160, 162.160], ["M9", 72.160, 164.160], ["M9", 80.160, 230.160],
  ["M9", 80.160, 232.160], ["M9", 80.160, 234.160], ["M9", 80.160, 236.160],
  ["M9", 80.160, 238.160], ["M9", 80.160, 240.160], ["M9", 80.160, 242.160],
  ["M9", 80.160, 244.160], ["M9", 72.160, 230.160], ["M9", 72.160, 232.160],
  ["M9", 72.160, 234.160], ["M9", 72.160, 236.160], ["M9", 72.160, 238.160],
  ["M9", 72.160, 240.160], ["M9", 72.160, 242.160], ["M9", 72.160, 244.160],
  ["M9", 120.160, 30.160], ["M9", 120.160, 32.160], ["M9", 120.160, 34.160],
  ["M9", 120.160, 36.160], ["M9", 120.160, 38.160], ["M9", 120.160, 40.160],
  ["M9", 120.160, 42.160], ["M9", 120.160, 44.160], ["M9", 112.160, 30.160],
  ["M9", 112.160, 32.160], ["M9", 112.160, 34.160], ["M9", 112.160, 36.160],
  ["M9", 112.160, 38.160], ["M9", 112.160, 40.160], ["M9", 112.160, 42.160],
  ["M9", 112.160, 44.160], ["M9", 120.160, 110.160], ["M9", 120.160, 112.160],
  ["M9", 120.160, 114.160], ["M9", 120.160, 116.160], ["M9", 120.160, 118.160],
  ["M9", 120.160, 120.160], ["M9", 120.160, 122.160], ["M9", 120.160, 124.160],
  ["M9", 112.160, 110.160], ["M9", 112.160, 112.160], ["M9", 112.160, 114.160],
  ["M9", 112.160, 116.160], ["M9", 112.160, 118.160], ["M9", 112.160, 120.160],
  ["M9", 112.160, 122.160], ["M9", 112.160, 124.160], ["M9", 120.160, 190.160],
  ["M9", 120.160, 192.160], ["M9", 120.160, 194.160], ["M9", 120.160, 196.160],
  ["M9", 120.160, 198.160], ["M9", 120.160, 200.160], ["M9", 120.160, 202.160],
  ["M9", 120.160, 204.160], ["M9", 112.160, 190.160], ["M9", 112.160, 192.160],
  ["M9", 112.160, 194.160], ["M9", 112.160, 196.160], ["M9", 112.160, 198.160],
  ["M9", 112.160, 200.160], ["M9", 112.160, 202.160], ["M9", 112.160, 204.160],
  ["M9", 160.160, 70.160], ["M9", 160.160, 72.160], ["M9", 160.160, 74.160],
  ["M9", 160.160, 76.160], ["M9", 160.160, 78.160], ["M9", 160.160, 80.160],
  ["M9", 160.160, 82.160], ["M9", 160.160, 84.160], ["M9", 152.160, 70.160],
  ["M9", 152.160, 72.160], ["M9", 152.160, 74.160], ["M9", 152.160, 76.160],
  ["M9", 152.160, 78.160], ["M9", 152.160, 80.160], ["M9", 152.160, 82.160],
  ["M9", 152.160, 84.160], ["M9", 160.160, 150.160], ["M9", 160.160, 152.160],
  ["M9", 160.160, 154.160], ["M9", 160.160, 156.160], ["M9", 160.160, 158.160],
  ["M9", 160.160, 160.160], ["M9", 160.160, 162.160], ["M9", 160.160, 164.160],
  ["M9", 152.160, 150.160], ["M9", 152.160, 152.160], ["M9", 152.160, 154.160],
  ["M9", 152.160, 156.160], ["M9", 152.160, 158.160], ["M9", 152.160, 160.160],
  ["M9", 152.160, 162.160], ["M9", 152.160, 164.160], ["M9", 160.160, 230.160],
  ["M9", 160.160, 232.160], ["M9", 160.160, 234.160], ["M9", 160.160, 236.160],
  ["M9", 160.160, 238.160], ["M9", 160.160, 240.160], ["M9", 160.160, 242.160],
  ["M9", 160.160, 244.160], ["M9", 152.160, 230.160], ["M9", 152.160, 232.160],
  ["M9", 152.160, 234.160], ["M9", 152.160, 236.160], ["M9", 152.160, 238.160],
  ["M9", 152.160, 240.160], ["M9", 152.160, 242.160], ["M9", 152.160, 244.160],
  ["M9", 200.160, 30.160], ["M9", 200.160, 32.160], ["M9", 200.160, 34.160],
  ["M9", 200.160, 36.160], ["M9", 200.160, 38.160], ["M9", 200.160, 40.160],
  ["M9", 200.160, 42.160], ["M9", 200.160, 44.160], ["M9", 192.160, 30.160],
  ["M9", 192.160, 32.160], ["M9", 192.160, 34.160], ["M9", 192.160, 36.160],
  ["M9", 192.160, 38.160], ["M9", 192.160, 40.160], ["M9", 192.160, 42.160],
  ["M9", 192.160, 44.160], ["M9", 200.160, 110.160], ["M9", 200.160, 112.160],
  ["M9", 200.160, 114.160], ["M9", 200.160, 116.160], ["M9", 200.160, 118.160],
  ["M9", 200.160, 120.160], ["M9", 200.160, 122.160], ["M9", 200.160, 124.160],
  ["M9", 192.160, 110.160], ["M9", 192.160, 112.160], ["M9", 192.160, 114.160],
  ["M9", 192.160, 116.160], ["M9", 192.160, 118.160], ["M9", 192.160, 120.160],
  ["M9", 192.160, 122.160], ["M9", 192.160, 124.160], ["M9", 200.160, 190.160],
  ["M9", 200.160, 192.160], ["M9", 200.160, 194.160], ["M9", 200.160, 196.160],
  ["M9", 200.160, 198.160], ["M9", 200.160, 200.160], ["M9", 200.160, 202.160],
  ["M9", 200.160, 204.160], ["M9", 192.160, 190.160], ["M9", 192.160, 192.160],
  ["M9", 192.160, 194.160], ["M9", 192.160, 196.160], ["M9", 192.160, 198.160],
  ["M9", 192.160, 200.160], ["M9", 192.160, 202.160], ["M9", 192.160, 204.160],
  ["M9", 240.160, 70.160], ["M9", 240.160, 72.160], ["M9", 240.160, 74.160],
  ["M9", 240.160, 76.160], ["M9", 240.160, 78.160], ["M9", 240.160, 80.160],
  ["M9", 240.160, 82.160], ["M9", 240.160, 84.160], ["M9", 232.160, 70.160],
  ["M9", 232.160, 72.160], ["M9", 232.160, 74.160], ["M9", 232.160, 76.160],
  ["M9", 232.160, 78.160], ["M9", 232.160, 80.160], ["M9", 232.160, 82.160],
  ["M9", 232.160, 84.160], ["M9", 240.160, 150.160], ["M9", 240.160, 152.160],
  ["M9", 240.160, 154.160], ["M9", 240.160, 156.160], ["M9", 240.160, 158.160],
  ["M9", 240.160, 160.160], ["M9", 240.160, 162.160], ["M9", 240.160, 164.160],
  ["M9", 232.160, 150.160], ["M9", 232.160, 152.160], ["M9", 232.160, 154.160],
  ["M9", 232.160, 156.160], ["M9", 232.160, 158.160], ["M9", 232.160, 160.160],
  ["M9", 232.160, 162.160], ["M9", 232.160, 164.160], ["M9", 240.160, 230.160],
  ["M9", 240.160, 232.160], ["M9", 240.160, 234.160], ["M9", 240.160, 236.160],
  ["M9", 240.160, 238.160], ["M9", 240.160, 240.160], ["M9", 240.160, 242.160],
  ["M9", 240.160, 244.160], ["M9", 232.160, 230.160], ["M9", 232.160, 232.160],
  ["M9", 232.160, 234.160], ["M9", 232.160, 236.160], ["M9", 232.160, 238.160],
  ["M9", 232.160, 240.160], ["M9", 232.160, 242.160], ["M9", 232.160, 244.160],
  ["M9", 280.160, 30.160], ["M9", 280.160, 32.160], ["M9", 280.160, 34.160],
  ["M9", 280.160, 36.160], ["M9", 280.160, 38.160], ["M9", 280.160, 40.160],
  ["M9", 280.160, 42.160], ["M9", 280.160, 44.160], ["M9", 272.160, 30.160],
  ["M9", 272.160, 32.160], ["M9", 272.160, 34.160], ["M9", 272.160, 36.160],
  ["M9", 272.160, 38.160], ["M9", 272.160, 40.160], ["M9", 272.160, 42.160],
  ["M9", 272.160, 44.160], ["M9", 280.160, 110.160], ["M9", 280.160, 112.160],
  ["M9", 280.160, 114.160], ["M9", 280.160, 116.160], ["M9", 280.160, 118.160],
  ["M9", 280.160, 120.160], ["M9", 280.160, 122.160], ["M9", 280.160, 124.160],
  ["M9", 272.160, 110.160], ["M9", 272.160, 112.160], ["M9", 272.160, 114.160],
  ["M9", 272.160, 116.160], ["M9", 272.160, 118.160], ["M9", 272.160, 120.160],
  ["M9", 272.160, 122.160], ["M9", 272.160, 124.160], ["M9", 280.160, 190.160],
  ["M9", 280.160, 192.160], ["M9", 280.160, 194.160], ["M9", 280.160, 196.160],
  ["M9", 280.160, 198.160], ["M9", 280.160, 200.160], ["M9", 280.160, 202.160],
  ["M9", 280.160, 204.160], ["M9", 272.160, 190.160], ["M9", 272.160, 192.160],
  ["M9", 272.160, 194.160], ["M9", 272.160, 196.160], ["M9", 272.160, 198.160],
  ["M9", 272.160, 200.160], ["M9", 272.160, 202.160], ["M9", 272.160, 204.160],
  ["M9", 320.160, 70.160], ["M9", 320.160, 72.160], ["M9", 320.160, 74.160],
  ["M9", 320.160, 76.160], ["M9", 320.160, 78.160], ["M9", 320.160, 80.160],
  ["M9", 320.160, 82.160], ["M9", 320.160, 84.160], ["M9", 312.160, 70.160],
  ["M9", 312.160, 72.160], ["M9", 312.160, 74.160], ["M9", 312.160, 76.160],
  ["M9", 312.160, 78.160], ["M9", 312.160, 80.160], ["M9", 312.160, 82.160],
  ["M9", 312.160, 84.160], ["M9", 320.160, 150.160], ["M9", 320.160, 152.160],
  ["M9", 320.160, 154.160], ["M9", 320.160, 156.160], ["M9", 320.160, 158.160],
  ["M9", 320.160, 160.160], ["M9", 320.160, 162.160], ["M9", 320.160, 164.160],
  ["M9", 312.160, 150.160], ["M9", 312.160, 152.160], ["M9", 312.160, 154.160],
  ["M9", 312.160, 156.160], ["M9", 312.160, 158.160], ["M9", 312.160, 160.160],
  ["M9", 312.160, 162.160], ["M9", 312.160, 164.160], ["M9", 320.160, 230.160],
  ["M9", 320.160, 232.160], ["M9", 320.160, 234.160], ["M9", 320.160, 236.160],
  ["M9", 320.160, 238.160], ["M9", 320.160, 240.160], ["M9", 320.160, 242.160],
  ["M9", 320.160, 244.160], ["M9", 312.160, 230.160], ["M9", 312.160, 232.160],
  ["M9", 312.160, 234.160], ["M9", 312.160, 236.160], ["M9", 312.160, 238.160],
  ["M9", 312.160, 240.160], ["M9", 312.160, 242.160], ["M9", 312.160, 244.160],
  ["M9", 360.160, 30.160], ["M9", 360.160, 32.160], ["M9", 360.160, 34.160],
  ["M9", 360.160, 36.160], ["M9", 360.160, 38.160], ["M9", 360.160, 40.160],
  ["M9", 360.160, 42.160], ["M9", 360.160, 44.160], ["M9", 352.160, 30.160],
  ["M9", 352.160, 32.160], ["M9", 352.160, 34.160], ["M9", 352.160, 36.160],
  ["M9", 352.160, 38.160], ["M9", 352.160, 40.160], ["M9", 352.160, 42.160],
  ["M9", 352.160, 44.160], ["M9", 360.160, 110.160], ["M9", 360.160, 112.160],
  ["M9", 360.160, 114.160], ["M9", 360.160, 116.160], ["M9", 360.160, 118.160],
  ["M9", 360.160, 120.160], ["M9", 360.160, 122.160], ["M9", 360.160, 124.160],
  ["M9", 352.160, 110.160], ["M9", 352.160, 112.160], ["M9", 352.160, 114.160],
  ["M9", 352.160, 116.160], ["M9", 352.160, 118.160], ["M9", 352.160, 120.160],
  ["M9", 352.160, 122.160], ["M9", 352.160, 124.160], ["M9", 360.160, 190.160],
  ["M9", 360.160, 192.160], ["M9", 360.160, 194.160], ["M9", 360.160, 196.160],
  ["M9", 360.160, 198.160], ["M9", 360.160, 200.160], ["M9", 360.160, 202.160],
  ["M9", 360.160, 204.160], ["M9", 352.160, 190.160], ["M9", 352.160, 192.160],
  ["M9", 352.160, 194.160], ["M9", 352.160, 196.160], ["M9", 352.160, 198.160],
  ["M9", 352.160, 200.160], ["M9", 352.160, 202.160], ["M9", 352.160, 204.160],
  ["M9", 400.160, 70.160], ["M9", 400.160, 72.160], ["M9", 400.160, 74.160],
  ["M9", 400.160, 76.160], ["M9", 400.160, 78.160], ["M9", 400.160, 80.160],
  ["M9", 400.160, 82.160], ["M9", 400.160, 84.160], ["M9", 392.160, 70.160],
  ["M9", 392.160, 72.160], ["M9", 392.160, 74.160], ["M9", 392.160, 76.160],
  ["M9", 392.160, 78.160], ["M9", 392.160, 80.160], ["M9", 392.160, 82.160],
  ["M9", 392.160, 84.160], ["M9", 400.160, 150.160], ["M9", 400.160, 152.160],
  ["M9", 400.160, 154.160], ["M9", 400.160, 156.160], ["M9", 400.160, 158.160],
  ["M9", 400.160, 160.160], ["M9", 400.160, 162.160], ["M9", 400.160, 164.160],
  ["M9", 392.160, 150.160], ["M9", 392.160, 152.160], ["M9", 392.160, 154.160],
  ["M9", 392.160, 156.160], ["M9", 392.160, 158.160], ["M9", 392.160, 160.160],
  ["M9", 392.160, 162.160], ["M9", 392.160, 164.160], ["M9", 400.160, 230.160],
  ["M9", 400.160, 232.160], ["M9", 400.160, 234.160], ["M9", 400.160, 236.160],
  ["M9", 400.160, 238.160], ["M9", 400.160, 240.160], ["M9", 400.160, 242.160],
  ["M9", 400.160, 244.160], ["M9", 392.160, 230.160], ["M9", 392.160, 232.160],
  ["M9", 392.160, 234.160], ["M9", 392.160, 236.160], ["M9", 392.160, 238.160],
  ["M9", 392.160, 240.160], ["M9", 392.160, 242.160], ["M9", 392.160, 244.160],
  ["M9", 440.160, 30.160], ["M9", 440.160, 32.160], ["M9", 440.160, 34.160],
  ["M9", 440.160, 36.160], ["M9", 440.160, 38.160], ["M9", 440.160, 40.160],
  ["M9", 440.160, 42.160], ["M9", 440.160, 44.160], ["M9", 432.160, 30.160],
  ["M9", 432.160, 32.160], ["M9", 432.160, 34.160], ["M9", 432.160, 36.160],
  ["M9", 432.160, 38.160], ["M9", 432.160, 40.160], ["M9", 432.160, 42.160],
  ["M9", 432.160, 44.160], ["M9", 440.160, 110.160], ["M9", 440.160, 112.160],
  ["M9", 440.160, 114.160], ["M9", 440.160, 116.160], ["M9", 440.160, 118.160],
  ["M9", 440.160, 120.160], ["M9", 440.160, 122.160], ["M9", 440.160, 124.160],
  ["M9", 432.160, 110.160], ["M9", 432.160, 112.160], ["M9", 432.160, 114.160],
  ["M9", 432.160, 116.160], ["M9", 432.160, 118.160], ["M9", 432.160, 120.160],
  ["M9", 432.160, 122.160], ["M9", 432.160, 124.160], ["M9", 440.160, 190.160],
  ["M9", 440.160, 192.160], ["M9", 440.160, 194.160], ["M9", 440.160, 196.160],
  ["M9", 440.160, 198.160], ["M9", 440.160, 200.160], ["M9", 440.160, 202.160],
  ["M9", 440.160, 204.160], ["M9", 432.160, 190.160], ["M9", 432.160, 192.160],
  ["M9", 432.160, 194.160], ["M9", 432.160, 196.160], ["M9", 432.160, 198.160],
  ["M9", 432.160, 200.160], ["M9", 432.160, 202.160], ["M9", 432.160, 204.160],
  ["M9", 480.160, 70.160], ["M9", 480.160, 72.160], ["M9", 480.160, 74.160],
  ["M9", 480.160, 76.160], ["M9", 480.160, 78.160], ["M9", 480.160, 80.160],
  ["M9", 480.160, 82.160], ["M9", 480.160, 84.160], ["M9", 472.160, 70.160],
  ["M9", 472.160, 72.160], ["M9", 472.160, 74.160], ["M9", 472.160, 76.160],
  ["M9", 472.160, 78.160], ["M9", 472.160, 80.160], ["M9", 472.160, 82.160],
  ["M9", 472.160, 84.160], ["M9", 480.160, 150.160], ["M9", 480.160, 152.160],
  ["M9", 480.160, 154.160], ["M9", 480.160, 156.160], ["M9", 480.160, 158.160],
  ["M9", 480.160, 160.160], ["M9", 480.160, 162.160], ["M9", 480.160, 164.160],
  ["M9", 472.160, 150.160], ["M9", 472.160, 152.160], ["M9", 472.160, 154.160],
  ["M9", 472.160, 156.160], ["M9", 472.160, 158.160], ["M9", 472.160, 160.160],
  ["M9", 472.160, 162.160], ["M9", 472.160, 164.160], ["M9", 480.160, 230.160],
  ["M9", 480.160, 232.160], ["M9", 480.160, 234.160], ["M9", 480.160, 236.160],
  ["M9", 480.160, 238.160], ["M9", 480.160, 240.160], ["M9", 480.160, 242.160],
  ["M9", 480.160, 244.160], ["M9", 472.160, 230.160], ["M9", 472.160, 232.160],
  ["M9", 472.160, 234.160], ["M9", 472.160, 236.160], ["M9", 472.160, 238.160],
  ["M9", 472.160, 240.160], ["M9", 472.160, 242.160], ["M9", 472.160, 244.160],
  ["M9", 520.160, 30.160], ["M9", 520.160, 32.160], ["M9", 520.160, 34.160],
  ["M9", 520.160, 36.160], ["M9", 520.160, 38.160], ["M9", 520.160, 40.160],
  ["M9", 520.160, 42.160], ["M9", 520.160, 44.160], ["M9", 512.160, 30.160],
  ["M9", 512.160, 32.160], ["M9", 512.160, 34.160], ["M9", 512.160, 36.160],
  ["M9", 512.160, 38.160], ["M9", 512.160, 40.160], ["M9", 512.160, 42.160],
  ["M9", 512.160, 44.160], ["M9", 520.160, 110.160], ["M9", 520.160, 112.160],
  ["M9", 520.160, 114.160], ["M9", 520.160, 116.160], ["M9", 520.160, 118.160],
  ["M9", 520.160, 120.160], ["M9", 520.160, 122.160], ["M9", 520.160, 124.160],
  ["M9", 512.160, 110.160], ["M9", 512.160, 112.160], ["M9", 512.160, 114.160],
  ["M9", 512.160, 116.160], ["M9", 512.160, 118.160], ["M9", 512.160, 120.160],
  ["M9", 512.160, 122.160], ["M9", 512.160, 124.160], ["M9", 520.160, 190.160],
  ["M9", 520.160, 192.160], ["M9", 520.160, 194.160], ["M9", 520.160, 196.160],
  ["M9", 520.160, 198.160], ["M9", 520.160, 200.160], ["M9", 520.160, 202.160],
  ["M9", 520.160, 204.160], ["M9", 512.160, 190.160], ["M9", 512.160, 192.160],
  ["M9", 512.160, 194.160], ["M9", 512.160, 196.160], ["M9", 512.160, 198.160],
  ["M9", 512.160, 200.160], ["M9", 512.160, 202.160], ["M9", 512.160, 204.160],
  ["M9", 560.160, 70.160], ["M9", 560.160, 72.160], ["M9", 560.160, 74.160],
  ["M9", 560.160, 76.160], ["M9", 560.160, 78.160], ["M9", 560.160, 80.160],
  ["M9", 560.160, 82.160], ["M9", 560.160, 84.160], ["M9", 552.160, 70.160],
  ["M9", 552.160, 72.160], ["M9", 552.160, 74.160], ["M9", 552.160, 76.160],
  ["M9", 552.160, 78.160], ["M9", 552.160, 80.160], ["M9", 552.160, 82.160],
  ["M9", 552.160, 84.160], ["M9", 560.160, 150.160], ["M9", 560.160, 152.160],
  ["M9", 560.160, 154.160], ["M9", 560.160, 156.160], ["M9", 560.160, 158.160],
  ["M9", 560.160, 160.160], ["M9", 560.160, 162.160], ["M9", 560.160, 164.160],
  ["M9", 552.160, 150.160], ["M9", 552.160, 152.160], ["M9", 552.160, 154.160],
  ["M9", 552.160, 156.160], ["M9", 552.160, 158.160], ["M9", 552.160, 160.160],
  ["M9", 552.160, 162.160], ["M9", 552.160, 164.160], ["M9", 560.160, 230.160],
  ["M9", 560.160, 232.160], ["M9", 560.160, 234.160], ["M9", 560.160, 236.160],
  ["M9", 560.160, 238.160], ["M9", 560.160, 240.160], ["M9", 560.160, 242.160],
  ["M9", 560.160, 244.160], ["M9", 552.160, 230.160], ["M9", 552.160, 232.160],
  ["M9", 552.160, 234.160], ["M9", 552.160, 236.160], ["M9", 552.160, 238.160],
  ["M9", 552.160, 240.160], ["M9", 552.160, 242.160], ["M9", 552.160, 244.160],
  ["M9", 600.160, 30.160], ["M9", 600.160, 32.160], ["M9", 600.160, 34.160],
  ["M9", 600.160, 36.160], ["M9", 600.160, 38.160], ["M9", 600.160, 40.160],
  ["M9", 600.160, 42.160], ["M9", 600.160, 44.160], ["M9", 592.160, 30.160],
  ["M9", 592.160, 32.160], ["M9", 592.160, 34.160], ["M9", 592.160, 36.160],
  ["M9", 592.160, 38.160], ["M9", 592.160, 40.160], ["M9", 592.160, 42.160],
  ["M9", 592.160, 44.160], ["M9", 600.160, 110.160], ["M9", 600.160, 112.160],
  ["M9", 600.160, 114.160], ["M9", 600.160, 116.160], ["M9", 600.160, 118.160],
  ["M9", 600.160, 120.160], ["M9", 600.160, 122.160], ["M9", 600.160, 124.160],
  ["M9", 592.160, 110.160], ["M9", 592.160, 112.160], ["M9", 592.160, 114.160],
  ["M9", 592.160, 116.160], ["M9", 592.160, 118.160], ["M9", 592.160, 120.160],
  ["M9", 592.160, 122.160], ["M9", 592.160, 124.160], ["M9", 600.160, 190.160],
  ["M9", 600.160, 192.160], ["M9", 600.160, 194.160], ["M9", 600.160, 196.160],
  ["M9", 600.160, 198.160], ["M9", 600.160, 200.160], ["M9", 600.160, 202.160],
  ["M9", 600.160, 204.160], ["M9", 592.160, 190.160], ["M9", 592.160, 192.160],
  ["M9", 592.160, 194.160], ["M9", 592.160, 196.160], ["M9", 592.160, 198.160],
  ["M9", 592.160, 200.160], ["M9", 592.160, 202.160], ["M9", 592.160, 204.160],
]
sources.VSS = [
  ["M9", 36.160, 70.160], ["M9", 36.160, 72.160], ["M9", 36.160, 74.160], ["M9", 36.160, 76.160],
  ["M9", 36.160, 78.160], ["M9", 36.160, 80.160], ["M9", 36.160, 82.160], ["M9", 36.160, 84.160],
  ["M9", 28.160, 70.160], ["M9", 28.160, 72.160], ["M9", 28.160, 74.160], ["M9", 28.160, 76.160],
  ["M9", 28.160, 78.160], ["M9", 28.160, 80.160], ["M9", 28.160, 82.160], ["M9", 28.160, 84.160],
  ["M9", 36.160, 150.160], ["M9", 36.160, 152.160], ["M9", 36.160, 154.160],
  ["M9", 36.160, 156.160], ["M9", 36.160, 158.160], ["M9", 36.160, 160.160],
  ["M9", 36.160, 162.160], ["M9", 36.160, 164.160], ["M9", 28.160, 150.160],
  ["M9", 28.160, 152.160], ["M9", 28.160, 154.160], ["M9", 28.160, 156.160],
  ["M9", 28.160, 158.160], ["M9", 28.160, 160.160], ["M9", 28.160, 162.160],
  ["M9", 28.160, 164.160], ["M9", 36.160, 230.160], ["M9", 36.160, 232.160],
  ["M9", 36.160, 234.160], ["M9", 36.160, 236.160], ["M9", 36.160, 238.160],
  ["M9", 36.160, 240.160], ["M9", 36.160, 242.160], ["M9", 36.160, 244.160],
  ["M9", 28.160, 230.160], ["M9", 28.160, 232.160], ["M9", 28.160, 234.160],
  ["M9", 28.160, 236.160], ["M9", 28.160, 238.160], ["M9", 28.160, 240.160],
  ["M9", 28.160, 242.160], ["M9", 28.160, 244.160], ["M9", 76.160, 30.160], ["M9", 76.160, 32.160],
  ["M9", 76.160, 34.160], ["M9", 76.160, 36.160], ["M9", 76.160, 38.160], ["M9", 76.160, 40.160],
  ["M9", 76.160, 42.160], ["M9", 76.160, 44.160], ["M9", 68.160, 30.160], ["M9", 68.160, 32.160],
  ["M9", 68.160, 34.160], ["M9", 68.160, 36.160], ["M9", 68.160, 38.160], ["M9", 68.160, 40.160],
  ["M9", 68.160, 42.160], ["M9", 68.160, 44.160], ["M9", 76.160, 110.160], ["M9", 76.160, 112.160],
  ["M9", 76.160, 114.160], ["M9", 76.160, 116.160], ["M9", 76.160, 118.160],
  ["M9", 76.160, 120.160], ["M9", 76.160, 122.160], ["M9", 76.160, 124.160],
  ["M9", 68.160, 110.160], ["M9", 68.160, 112.160], ["M9", 68.160, 114.160],
  ["M9", 68.160, 116.160], ["M9", 68.160, 118.160], ["M9", 68.160, 120.160],
  ["M9", 68.160, 122.160], ["M9", 68.160, 124.160], ["M9", 76.160, 190.160],
  ["M9", 76.160, 192.160], ["M9", 76.160, 194.160], ["M9", 76.160, 196.160],
  ["M9", 76.160, 198.160], ["M9", 76.160, 200.160], ["M9", 76.160, 202.160],
  ["M9", 76.160, 204.160], ["M9", 68.160, 190.160], ["M9", 68.160, 192.160],
  ["M9", 68.160, 194.160], ["M9", 68.160, 196.160], ["M9", 68.160, 198.160],
  ["M9", 68.160, 200.160], ["M9", 68.160, 202.160], ["M9", 68.160, 204.160],
  ["M9", 116.160, 70.160], ["M9", 116.160, 72.160], ["M9", 116.160, 74.160],
  ["M9", 116.160, 76.160], ["M9", 116.160, 78.160], ["M9", 116.160, 80.160],
  ["M9", 116.160, 82.160], ["M9", 116.160, 84.160], ["M9", 108.160, 70.160],
  ["M9", 108.160, 72.160], ["M9", 108.160, 74.160], ["M9", 108.160, 76.160],
  ["M9", 108.160, 78.160], ["M9", 108.160, 80.160], ["M9", 108.160, 82.160],
  ["M9", 108.160, 84.160], ["M9", 116.160, 150.160], ["M9", 116.160, 152.160],
  ["M9", 116.160, 154.160], ["M9", 116.160, 156.160], ["M9", 116.160, 158.160],
  ["M9", 116.160, 160.160], ["M9", 116.160, 162.160], ["M9", 116.160, 164.160],
  ["M9", 108.160, 150.160], ["M9", 108.160, 152.160], ["M9", 108.160, 154.160],
  ["M9", 108.160, 156.160], ["M9", 108.160, 158.160], ["M9", 108.160, 160.160],
  ["M9", 108.160, 162.160], ["M9", 108.160, 164.160], ["M9", 116.160, 230.160],
  ["M9", 116.160, 232.160], ["M9", 116.160, 234.160], ["M9", 116.160, 236.160],
  ["M9", 116.160, 238.160], ["M9", 116.160, 240.160], ["M9", 116.160, 242.160],
  ["M9", 116.160, 244.160], ["M9", 108.160, 230.160], ["M9", 108.160, 232.160],
  ["M9", 108.160, 234.160], ["M9", 108.160, 236.160], ["M9", 108.160, 238.160],
  ["M9", 108.160, 240.160], ["M9", 108.160, 242.160], ["M9", 108.160, 244.160],
  ["M9", 156.160, 30.160], ["M9", 156.160, 32.160], ["M9", 156.160, 34.160],
  ["M9", 156.160, 36.160], ["M9", 156.160, 38.160], ["M9", 156.160, 40.160],
  ["M9", 156.160, 42.160], ["M9", 156.160, 44.160], ["M9", 148.160, 30.160],
  ["M9", 148.160, 32.160], ["M9", 148.160, 34.160], ["M9", 148.160, 36.160],
  ["M9", 148.160, 38.160], ["M9", 148.160, 40.160], ["M9", 148.160, 42.160],
  ["M9", 148.160, 44.160], ["M9", 156.160, 110.160], ["M9", 156.160, 112.160],
  ["M9", 156.160, 114.160], ["M9", 156.160, 116.160], ["M9", 156.160, 118.160],
  ["M9", 156.160, 120.160], ["M9", 156.160, 122.160], ["M9", 156.160, 124.160],
  ["M9", 148.160, 110.160], ["M9", 148.160, 112.160], ["M9", 148.160, 114.160],
  ["M9", 148.160, 116.160], ["M9", 148.160, 118.160], ["M9", 148.160, 120.160],
  ["M9", 148.160, 122.160], ["M9", 148.160, 124.160], ["M9", 156.160, 190.160],
  ["M9", 156.160, 192.160], ["M9", 156.160, 194.160], ["M9", 156.160, 196.160],
  ["M9", 156.160, 198.160], ["M9", 156.160, 200.160], ["M9", 156.160, 202.160],
  ["M9", 156.160, 204.160], ["M9", 148.160, 190.160], ["M9", 148.160, 192.160],
  ["M9", 148.160, 194.160], ["M9", 148.160, 196.160], ["M9", 148.160, 198.160],
  ["M9", 148.160, 200.160], ["M9", 148.160, 202.160], ["M9", 148.160, 204.160],
  ["M9", 196.160, 70.160], ["M9", 196.160, 72.160], ["M9", 196.160, 74.160],
  ["M9", 196.160, 76.160], ["M9", 196.160, 78.160], ["M9", 196.160, 80.160],
  ["M9", 196.160, 82.160], ["M9", 196.160, 84.160], ["M9", 188.160, 70.160],
  ["M9", 188.160, 72.160], ["M9", 188.160, 74.160], ["M9", 188.160, 76.160],
  ["M9", 188.160, 78.160], ["M9", 188.160, 80.160], ["M9", 188.160, 82.160],
  ["M9", 188.160, 84.160], ["M9", 196.160, 150.160], ["M9", 196.160, 152.160],
  ["M9", 196.160, 154.160], ["M9", 196.160, 156.160], ["M9", 196.160, 158.160],
  ["M9", 196.160, 160.160], ["M9", 196.160, 162.160], ["M9", 196.160, 164.160],
  ["M9", 188.160, 150.160], ["M9", 188.160, 152.160], ["M9", 188.160, 154.160],
  ["M9", 188.160, 156.160], ["M9", 188.160, 158.160], ["M9", 188.160, 160.160],
  ["M9", 188.160, 162.160], ["M9", 188.160, 164.160], ["M9", 196.160, 230.160],
  ["M9", 196.160, 232.160], ["M9", 196.160, 234.160], ["M9", 196.160, 236.160],
  ["M9", 196.160, 238.160], ["M9", 196.160, 240.160], ["M9", 196.160, 242.160],
  ["M9", 196.160, 244.160], ["M9", 188.160, 230.160], ["M9", 188.160, 232.160],
  ["M9", 188.160, 234.160], ["M9", 188.160, 236.160], ["M9", 188.160, 238.160],
  ["M9", 188.160, 240.160], ["M9", 188.160, 242.160], ["M9", 188.160, 244.160],
  ["M9", 236.160, 30.160], ["M9", 236.160, 32.160], ["M9", 236.160, 34.160],
  ["M9", 236.160, 36.160], ["M9", 236.160, 38.160], ["M9", 236.160, 40.160],
  ["M9", 236.160, 42.160], ["M9", 236.160, 44.160], ["M9", 228.160, 30.160],
  ["M9", 228.160, 32.160], ["M9", 228.160, 34.160], ["M9", 228.160, 36.160],
  ["M9", 228.160, 38.160], ["M9", 228.160, 40.160], ["M9", 228.160, 42.160],
  ["M9", 228.160, 44.160], ["M9", 236.160, 110.160], ["M9", 236.160, 112.160],
  ["M9", 236.160, 114.160], ["M9", 236.160, 116.160], ["M9", 236.160, 118.160],
  ["M9", 236.160, 120.160], ["M9", 236.160, 122.160], ["M9", 236.160, 124.160],
  ["M9", 228.160, 110.160], ["M9", 228.160, 112.160], ["M9", 228.160, 114.160],
  ["M9", 228.160, 116.160], ["M9", 228.160, 118.160], ["M9", 228.160, 120.160],
  ["M9", 228.160, 122.160], ["M9", 228.160, 124.160], ["M9", 236.160, 190.160],
  ["M9", 236.160, 192.160], ["M9", 236.160, 194.160], ["M9", 236.160, 196.160],
  ["M9", 236.160, 198.160], ["M9", 236.160, 200.160], ["M9", 236.160, 202.160],
  ["M9", 236.160, 204.160], ["M9", 228.160, 190.160], ["M9", 228.160, 192.160],
  ["M9", 228.160, 194.160], ["M9", 228.160, 196.160], ["M9", 228.160, 198.160],
  ["M9", 228.160, 200.160], ["M9", 228.160, 202.160], ["M9", 228.160, 204.160],
  ["M9", 276.160, 70.160], ["M9", 276.160, 72.160], ["M9", 276.160, 74.160],
  ["M9", 276.160, 76.160], ["M9", 276.160, 78.160], ["M9", 276.160, 80.160],
  ["M9", 276.160, 82.160], ["M9", 276.160, 84.160], ["M9", 268.160, 70.160],
  ["M9", 268.160, 72.160], ["M9", 268.160, 74.160], ["M9", 268.160, 76.160],
  ["M9", 268.160, 78.160], ["M9", 268.160, 80.160], ["M9", 268.160, 82.160],
  ["M9", 268.160, 84.160], ["M9", 276.160, 150.160], ["M9", 276.160, 152.160],
  ["M9", 276.160, 154.160], ["M9", 276.160, 156.160], ["M9", 276.160, 158.160],
  ["M9", 276.160, 160.160], ["M9", 276.160, 162.160], ["M9", 276.160, 164.160],
  ["M9", 268.160, 150.160], ["M9", 268.160, 152.160], ["M9", 268.160, 154.160],
  ["M9", 268.160, 156.160], ["M9", 268.160, 158.160], ["M9", 268.160, 160.160],
  ["M9", 268.160, 162.160], ["M9", 268.160, 164.160], ["M9", 276.160, 230.160],
  ["M9", 276.160, 232.160], ["M9", 276.160, 234.160], ["M9", 276.160, 236.160],
  ["M9", 276.160, 238.160], ["M9", 276.160, 240.160], ["M9", 276.160, 242.160],
  ["M9", 276.160, 244.160], ["M9", 268.160, 230.160], ["M9", 268.160, 232.160],
  ["M9", 268.160, 234.160], ["M9", 268.160, 236.160], ["M9", 268.160, 238.160],
  ["M9", 268.160, 240.160], ["M9", 268.160, 242.160], ["M9", 268.160, 244.160],
  ["M9", 316.160, 30.160], ["M9", 316.160, 32.160], ["M9", 316.160, 34.160],
  ["M9", 316.160, 36.160], ["M9", 316.160, 38.160], ["M9", 316.160, 40.160],
  ["M9", 316.160, 42.160], ["M9", 316.160, 44.160], ["M9", 308.160, 30.160],
  ["M9", 308.160, 32.160], ["M9", 308.160, 34.160], ["M9", 308.160, 36.160],
  ["M9", 308.160, 38.160], ["M9", 308.160, 40.160], ["M9", 308.160, 42.160],
  ["M9", 308.160, 44.160], ["M9", 316.160, 110.160], ["M9", 316.160, 112.160],
  ["M9", 316.160, 114.160], ["M9", 316.160, 116.160], ["M9", 316.160, 118.160],
  ["M9", 316.160, 120.160], ["M9", 316.160, 122.160], ["M9", 316.160, 124.160],
  ["M9", 308.160, 110.160], ["M9", 308.160, 112.160], ["M9", 308.160, 114.160],
  ["M9", 308.160, 116.160], ["M9", 308.160, 118.160], ["M9", 308.160, 120.160],
  ["M9", 308.160, 122.160], ["M9", 308.160, 124.160], ["M9", 316.160, 190.160],
  ["M9", 316.160, 192.160], ["M9", 316.160, 194.160], ["M9", 316.160, 196.160],
  ["M9", 316.160, 198.160], ["M9", 316.160, 200.160], ["M9", 316.160, 202.160],
  ["M9", 316.160, 204.160], ["M9", 308.160, 190.160], ["M9", 308.160, 192.160],
  ["M9", 308.160, 194.160], ["M9", 308.160, 196.160], ["M9", 308.160, 198.160],
  ["M9", 308.160, 200.160], ["M9", 308.160, 202.160], ["M9", 308.160, 204.160],
  ["M9", 356.160, 70.160], ["M9", 356.160, 72.160], ["M9", 356.160, 74.160],
  ["M9", 356.160, 76.160], ["M9", 356.160, 78.160], ["M9", 356.160, 80.160],
  ["M9", 356.160, 82.160], ["M9", 356.160, 84.160], ["M9", 348.160, 70.160],
  ["M9", 348.160, 72.160], ["M9", 348.160, 74.160], ["M9", 348.160, 76.160],
  ["M9", 348.160, 78.160], ["M9", 348.160, 80.160], ["M9", 348.160, 82.160],
  ["M9", 348.160, 84.160], ["M9", 356.160, 150.160], ["M9", 356.160, 152.160],
  ["M9", 356.160, 154.160], ["M9", 356.160, 156.160], ["M9", 356.160, 158.160],
  ["M9", 356.160, 160.160], ["M9", 356.160, 162.160], ["M9", 356.160, 164.160],
  ["M9", 348.160, 150.160], ["M9", 348.160, 152.160], ["M9", 348.160, 154.160],
  ["M9", 348.160, 156.160], ["M9", 348.160, 158.160], ["M9", 348.160, 160.160],
  ["M9", 348.160, 162.160], ["M9", 348.160, 164.160], ["M9", 356.160, 230.160],
  ["M9", 356.160, 232.160], ["M9", 356.160, 234.160], ["M9", 356.160, 236.160],
  ["M9", 356.160, 238.160], ["M9", 356.160, 240.160], ["M9", 356.160, 242.160],
  ["M9", 356.160, 244.160], ["M9", 348.160, 230.160], ["M9", 348.160, 232.160],
  ["M9", 348.160, 234.160], ["M9", 348.160, 236.160], ["M9", 348.160, 238.160],
  ["M9", 348.160, 240.160], ["M9", 348.160, 242.160], ["M9", 348.160, 244.160],
  ["M9", 396.160, 30.160], ["M9", 396.160, 32.160], ["M9", 396.160, 34.160],
  ["M9", 396.160, 36.160], ["M9", 396.160, 38.160], ["M9", 396.160, 40.160],
  ["M9", 396.160, 42.160], ["M9", 396.160, 44.160], ["M9", 388.160, 30.160],
  ["M9", 388.160, 32.160], ["M9", 388.160, 34.160], ["M9", 388.160, 36.160],
  ["M9", 388.160, 38.160], ["M9", 388.160, 40.160], ["M9", 388.160, 42.160],
  ["M9", 388.160, 44.160], ["M9", 396.160, 110.160], ["M9", 396.160, 112.160],
  ["M9", 396.160, 114.160], ["M9", 396.160, 116.160], ["M9", 396.160, 118.160],
  ["M9", 396.160, 120.160], ["M9", 396.160, 122.160], ["M9", 396.160, 124.160],
  ["M9", 388.160, 110.160], ["M9", 388.160, 112.160], ["M9", 388.160, 114.160],
  ["M9", 388.160, 116.160], ["M9", 388.160, 118.160], ["M9", 388.160, 120.160],
  ["M9", 388.160, 122.160], ["M9", 388.160, 124.160], ["M9", 396.160, 190.160],
  ["M9", 396.160, 192.160], ["M9", 396.160, 194.160], ["M9", 396.160, 196.160],
  ["M9", 396.160, 198.160], ["M9", 396.160, 200.160], ["M9", 396.160, 202.160],
  ["M9", 396.160, 204.160], ["M9", 388.160, 190.160], ["M9", 388.160, 192.160],
  ["M9", 388.160, 194.160], ["M9", 388.160, 196.160], ["M9", 388.160, 198.160],
  ["M9", 388.160, 200.160], ["M9", 388.160, 202.160], ["M9", 388.160, 204.160],
  ["M9", 436.160, 70.160], ["M9", 436.160, 72.160], ["M9", 436.160, 74.160],
  ["M9", 436.160, 76.160], ["M9", 436.160, 78.160], ["M9", 436.160, 80.160],
  ["M9", 436.160, 82.160], ["M9", 436.160, 84.160], ["M9", 428.160, 70.160],
  ["M9", 428.160, 72.160], ["M9", 428.160, 74.160], ["M9", 428.160, 76.160],
  ["M9", 428.160, 78.160], ["M9", 428.160, 80.160], ["M9", 428.160, 82.160],
  ["M9", 428.160, 84.160], ["M9", 436.160, 150.160], ["M9", 436.160, 152.160],
  ["M9", 436.160, 154.160], ["M9", 436.160, 156.160], ["M9", 436.160, 158.160],
  ["M9", 436.160, 160.160], ["M9", 436.160, 162.160], ["M9", 436.160, 164.160],
  ["M9", 428.160, 150.160], ["M9", 428.160, 152.160], ["M9", 428.160, 154.160],
  ["M9", 428.160, 156.160], ["M9", 428.160, 158.160], ["M9", 428.160, 160.160],
  ["M9", 428.160, 162.160], ["M9", 428.160, 164.160], ["M9", 436.160, 230.160],
  ["M9", 436.160, 232.160], ["M9", 436.160, 234.160], ["M9", 436.160, 236.160],
  ["M9", 436.160, 238.160], ["M9", 436.160, 240.160], ["M9", 436.160, 242.160],
  ["M9", 436.160, 244.160], ["M9", 428.160, 230.160], ["M9", 428.160, 232.160],
  ["M9", 428.160, 234.160], ["M9", 428.160, 236.160], ["M9", 428.160, 238.160],
  ["M9", 428.160, 240.160], ["M9", 428.160, 242.160], ["M9", 428.160, 244.160],
  ["M9", 476.160, 30.160], ["M9", 476.160, 32.160], ["M9", 476.160, 34.160],
  ["M9", 476.160, 36.160], ["M9", 476.160, 38.160], ["M9", 476.160, 40.160],
  ["M9", 476.160, 42.160], ["M9", 476.160, 44.160], ["M9", 468.160, 30.160],
  ["M9", 468.160, 32.160], ["M9", 468.160, 34.160], ["M9", 468.160, 36.160],
  ["M9", 468.160, 38.160], ["M9", 468.160, 40.160], ["M9", 468.160, 42.160],
  ["M9", 468.160, 44.160], ["M9", 476.160, 110.160], ["M9", 476.160, 112.160],
  ["M9", 476.160, 114.160], ["M9", 476.160, 116.160], ["M9", 476.160, 118.160],
  ["M9", 476.160, 120.160], ["M9", 476.160, 122.160], ["M9", 476.160, 124.160],
  ["M9", 468.160, 110.160], ["M9", 468.160, 112.160], ["M9", 468.160, 114.160],
  ["M9", 468.160, 116.160], ["M9", 468.160, 118.160], ["M9", 468.160, 120.160],
  ["M9", 468.160, 122.160], ["M9", 468.160, 124.160], ["M9", 476.160, 190.160],
  ["M9", 476.160, 192.160], ["M9", 476.160, 194.160], ["M9", 476.160, 196.160],
  ["M9", 476.160, 198.160], ["M9", 476.160, 200.160], ["M9", 476.160, 202.160],
  ["M9", 476.160, 204.160], ["M9", 468.160, 190.160], ["M9", 468.160, 192.160],
  ["M9", 468.160, 194.160], ["M9", 468.160, 196.160], ["M9", 468.160, 198.160],
  ["M9", 468.160, 200.160], ["M9", 468.160, 202.160], ["M9", 468.160, 204.160],
  ["M9", 516.160, 70.160], ["M9", 516.160, 72.160], ["M9", 516.160, 74.160],
  ["M9", 516.160, 76.160], ["M9", 516.160, 78.160], ["M9", 516.160, 80.160],
  ["M9", 516.160, 82.160], ["M9", 516.160, 84.160], ["M9", 508.160, 70.160],
  ["M9", 508.160, 72.160], ["M9", 508.160, 74.160], ["M9", 508.160, 76.160],
  ["M9", 508.160, 78.160], ["M9", 508.160, 80.160], ["M9", 508.160, 82.160],
  ["M9", 508.160, 84.160], ["M9", 516.160, 150.160], ["M9", 516.160, 152.160],
  ["M9", 516.160, 154.160], ["M9", 516.160, 156.160], ["M9", 516.160, 158.160],
  ["M9", 516.160, 160.160], ["M9", 516.160, 162.160], ["M9", 516.160, 164.160],
  ["M9", 508.160, 150.160], ["M9", 508.160, 152.160], ["M9", 508.160, 154.160],
  ["M9", 508.160, 156.160], ["M9", 508.160, 158.160], ["M9", 508.160, 160.160],
  ["M9", 508.160, 162.160], ["M9", 508.160, 164.160], ["M9", 516.160, 230.160],
  ["M9", 516.160, 232.160], ["M9", 516.160, 234.160], ["M9", 516.160, 236.160],
  ["M9", 516.160, 238.160], ["M9", 516.160, 240.160], ["M9", 516.160, 242.160],
  ["M9", 516.160, 244.160], ["M9", 508.160, 230.160], ["M9", 508.160, 232.160],
  ["M9", 508.160, 234.160], ["M9", 508.160, 236.160], ["M9", 508.160, 238.160],
  ["M9", 508.160, 240.160], ["M9", 508.160, 242.160], ["M9", 508.160, 244.160],
  ["M9", 556.160, 30.160], ["M9", 556.160, 32.160], ["M9", 556.160, 34.160],
  ["M9", 556.160, 36.160], ["M9", 556.160, 38.160], ["M9", 556.160, 40.160],
  ["M9", 556.160, 42.160], ["M9", 556.160, 44.160], ["M9", 548.160, 30.160],
  ["M9", 548.160, 32.160], ["M9", 548.160, 34.160], ["M9", 548.160, 36.160],
  ["M9", 548.160, 38.160], ["M9", 548.160, 40.160], ["M9", 548.160, 42.160],
  ["M9", 548.160, 44.160], ["M9", 556.160, 110.160], ["M9", 556.160, 112.160],
  ["M9", 556.160, 114.160], ["M9", 556.160, 116.160], ["M9", 556.160, 118.160],
  ["M9", 556.160, 120.160], ["M9", 556.160, 122.160], ["M9", 556.160, 124.160],
  ["M9", 548.160, 110.160], ["M9", 548.160, 112.160], ["M9", 548.160, 114.160],
  ["M9", 548.160, 116.160], ["M9", 548.160, 118.160], ["M9", 548.160, 120.160],
  ["M9", 548.160, 122.160], ["M9", 548.160, 124.160], ["M9", 556.160, 190.160],
  ["M9", 556.160, 192.160], ["M9", 556.160, 194.160], ["M9", 556.160, 196.160],
  ["M9", 556.160, 198.160], ["M9", 556.160, 200.160], ["M9", 556.160, 202.160],
  ["M9", 556.160, 204.160], ["M9", 548.160, 190.160], ["M9", 548.160, 192.160],
  ["M9", 548.160, 194.160], ["M9", 548.160, 196.160], ["M9", 548.160, 198.160],
  ["M9", 548.160, 200.160], ["M9", 548.160, 202.160], ["M9", 548.160, 204.160],
  ["M9", 596.160, 70.160], ["M9", 596.160, 72.160], ["M9", 596.160, 74.160],
  ["M9", 596.160, 76.160], ["M9", 596.160, 78.160], ["M9", 596.160, 80.160],
  ["M9", 596.160, 82.160], ["M9", 596.160, 84.160], ["M9", 588.160, 70.160],
  ["M9", 588.160, 72.160], ["M9", 588.160, 74.160], ["M9", 588.160, 76.160],
  ["M9", 588.160, 78.160], ["M9", 588.160, 80.160], ["M9", 588.160, 82.160],
  ["M9", 588.160, 84.160], ["M9", 596.160, 150.160], ["M9", 596.160, 152.160],
  ["M9", 596.160, 154.160], ["M9", 596.160, 156.160], ["M9", 596.160, 158.160],
  ["M9", 596.160, 160.160], ["M9", 596.160, 162.160], ["M9", 596.160, 164.160],
  ["M9", 588.160, 150.160], ["M9", 588.160, 152.160], ["M9", 588.160, 154.160],
  ["M9", 588.160, 156.160], ["M9", 588.160, 158.160], ["M9", 588.160, 160.160],
  ["M9", 588.160, 162.160], ["M9", 588.160, 164.160], ["M9", 596.160, 230.160],
  ["M9", 596.160, 232.160], ["M9", 596.160, 234.160], ["M9", 596.160, 236.160],
  ["M9", 596.160, 238.160], ["M9", 596.160, 240.160], ["M9", 596.160, 242.160],
  ["M9", 596.160, 244.160], ["M9", 588.160, 230.160], ["M9", 588.160, 232.160],
  ["M9", 588.160, 234.160], ["M9", 588.160, 236.160], ["M9", 588.160, 238.160],
  ["M9", 588.160, 240.160], ["M9", 588.160, 242.160], ["M9", 588.160, 244.160],
]
