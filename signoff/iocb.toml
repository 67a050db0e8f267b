include = "signoff/iocb.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/iocb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocb.shift.sdc"]

[[macro]]
name = "iocb_port"
lef = "build/iocb_port/views/iocb_port.lef"
lib = { slow = "build/iocb_port/views/iocb_port_ss.lib", typical = "build/iocb_port/views/iocb_port_tt.lib", fast = "build/iocb_port/views/iocb_port_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[files]
synth = "build/iocb/synth/synth.v"
def = "build/iocb/7_detail_place.def"

# Scan ports
# The chains are idle in func, and take 40% of the shift period at each end
# in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.111]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.111]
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

# Functional ports keep their functional budgets in shift.
[[timing.port]]
name = "strm*_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.670]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "chi_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"
