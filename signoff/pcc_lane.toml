include = "signoff/pcc_lane.limits.toml"
design = "designs/pcc_lane.json"

[files]
synth = "build/synth/pcc_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/pcc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pcc_lane_shift.sdc"]
