include = "signoff/tusker_pcc.limits.toml"
design = "designs/tusker_pcc.json"

# Scratch configuration of the metal-only rehearsal, for make
# rehearsal-signoff with --only equiv,frozen,routing,timing. The change
# rebuilds the cones of the release 1.1 change from spare cells on a copy of
# the routed top, so its function is that of the synthesized top and every
# cell of the top stays where it was, fill included.
[vars]
base = "build"
rehearsal = "build/rehearsal"

[files]
synth = "$base/synth/tusker_pcc.v"
def = "$rehearsal/top/final.def"
gds = "$rehearsal/top/final.gds"

[frozen]
start = "$base/top/final.def"
keep = ["base_layers"]

# the history SRAM by the abstract that the floorplan writes
[[macro]]
name = "fakeram_256x128"
lef = "$base/top/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.v"]

# the hardened lane, by the views of its own flow
[[macro]]
name = "pcc_lane"
lef = "$base/lane/views/pcc_lane.lef"
gds = "$base/lane/final.gds"
lib = { slow = "$base/lane/views/pcc_lane_SS.lib", typical = "$base/lane/views/pcc_lane_TT.lib", fast = "$base/lane/views/pcc_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/tusker_pcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tusker_pcc_shift.sdc"]

# ports that the specification's limits leave to the implementation, as in
# the top's own configuration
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

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, "u_lane_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, through the lanes' own chains; the RTL ties scan_out[50:49] low and connects the first lane's scan inputs to the ports"
