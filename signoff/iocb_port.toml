include = "signoff/iocb_port.limits.toml"
design = "designs/iocb_port.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/iocb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocb_port.shift.sdc"]

[files]
synth = "build/iocb_port/synth/synth.v"
def = "build/iocb_port/11_final.def"
gds = "build/iocb_port/11_final.gds"

# The bench is the top's, whose line store needs the SRAM's own model
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Power from the sustained workload with the home node answering with
# CompDBIDResp, as seen by u_port0
[power]
workload = "test=workload,chi=comp_dbid"

# Port budgets, from the top's: the stream ports less the top's port buffers,
# and a whole cycle of top wire between flops on the core side
[[timing.port]]
name = "strm_*"
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ram_*"
input_ns = [0.0, 0.878]
output_ns = [0.0, 0.878]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "line_*"
input_ns = [0.0, 0.878]
output_ns = [0.0, 0.878]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "done_*"
input_ns = [0.0, 0.878]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.878]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Unread AXI input
[[allow]]
what = "unread_input"
names = ["strm_wlast"]
reason = "the front end counts beats from AWLEN and never reads WLAST (Pauillac-IOCB interface, AXI4 stream ports)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_strm_n"]
modes = ["func"]
reason = "raw resets, asserted at any time and released through iocb_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q*"]
reason = "FIFO write pointer, Gray coded, stream to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray_q*"]
reason = "FIFO read pointer, Gray coded, core to stream"

[[crossing]]
scheme = "synchroniser"
from = ["u_resp.count_gray_q*"]
reason = "B release count, Gray coded, core to stream"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.request_q*"]
reason = "clear request, one bit, stream to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.state_q*"]
reason = "core side clear state, two bits that change one at a time, core to stream"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_valid_q*"]
reason = "cfg_valid after its core register, core to stream"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_q*"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Release 1.3 recovery: power at the sustained workload at least 10% below
# release 1.2's 9.254 mW, and cell area after routing not above its 4,697 um2
# (specification, Power and area)
[[goal]]
figure = "power_mw"
max = 8.328

[[goal]]
figure = "cell_area_um2"
max = 4697
