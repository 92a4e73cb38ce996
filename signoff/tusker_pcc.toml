include = "signoff/tusker_pcc.limits.toml"
design = "designs/tusker_pcc.json"

[files]
synth = "build/synth/tusker_pcc.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# the history SRAM by the abstract that the floorplan writes, with room for
# the router at its pin edge
[[macro]]
name = "fakeram_256x128"
lef = "build/top/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.v"]

# the hardened lane, by the views of its own flow
[[macro]]
name = "pcc_lane"
lef = "build/lane/views/pcc_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/pcc_lane_SS.lib", typical = "build/lane/views/pcc_lane_TT.lib", fast = "build/lane/views/pcc_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/tusker_pcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tusker_pcc_shift.sdc"]

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# ports that the specification's limits leave to the implementation
[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[48]"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[48]"
modes = ["func"]
output_ns = [0.0, 2.25]
load_ff = 4.0

[[timing.port]]
name = "scan_in[49]"
modes = ["func"]
input_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[50]"
modes = ["func"]
input_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[49]"
modes = ["func"]
output_ns = [0.0, 0.91]
load_ff = 4.0

[[timing.port]]
name = "scan_out[50]"
modes = ["func"]
output_ns = [0.0, 0.91]
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

