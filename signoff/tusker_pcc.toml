include = "signoff/tusker_pcc.limits.toml"
design = "designs/tusker_pcc.json"

[files]
synth = "build/synth/tusker_pcc.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
