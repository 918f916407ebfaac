include = "signoff/rdc_chan.limits.toml"
design = "designs/rdc_chan.json"

[files]
synth = "build/rdc_chan/synth.v"
odb = "build/rdc_chan/final.odb"
gds = "build/rdc_chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_chan.shift.sdc"]

# Port budgets derived from the top's: the top owns most of each core side cycle, and only a port
# buffer and 12 um of wire on the channel side.
[[timing.port]]
name = ["issue_*", "fill_valid", "fill_slot*", "fill_half", "fill_status*", "fill_data*", "cfg_*", "rst_core_n", "stat_busy"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# fill_ready steers the fill output register's 267 flops, and the top makes it from its crossbar
# flops by one AND gate beside the partition, so it gets 200 ps more of the cycle.
[[timing.port]]
name = ["fill_ready"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["stat_down", "wake", "stat_*_gray*"]
modes = ["func"]
output_ns = [0.0, 0.700]

# Scan pins are static in functional operation. The top keeps 200 ps at its pins and up to
# 400 ps for the route from its east edge.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# In shift the top keeps 2000 ps at its pins and up to 4000 ps for its own wiring.
[[timing.port]]
name = ["scan_*", "issue_*", "fill_*", "cfg_*", "rst_core_n", "stat_*", "wake", "rd_*", "cmd_*"]
modes = ["shift"]
input_ns = [0.0, 6.000]
output_ns = [0.0, 6.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the SRAMs of the rest of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_ch_n"]
modes = ["func"]
reason = "raw channel reset pin, synchronized in the channel domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_issue.write_gray*", "u_issue.read_gray*", "u_done.write_gray*", "u_done.return_gray*"]
reason = "Gray pointers of the request FIFO and the completion queue"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.ch_request_reg", "u_reset.ch_ack_reg", "u_reset.core_request_reg", "u_reset.core_ack_reg"]
reason = "reset hand-over between the core and channel sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.toggle_reg", "u_cfg.ack_reg"]
reason = "toggle handshake of the timeout configuration"

[[crossing]]
scheme = "qualified"
from = ["u_issue.words*"]
reason = "request FIFO words, held in the core domain and read behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_done.entries*"]
reason = "completion queue words, held in the channel domain and read behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_store.g_entry*", "u_track.meta*"]
reason = "fragment store entry and its slot, held until the tag is released and read by the tag that the completion queue gives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held*"]
reason = "timeout value held in the core domain while its toggle crosses"

[[allow]]
what = "constant_output"
names = ["cmd_data[47]"]
reason = "the top bit of the command tag is constant 0 with 48 tags"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
