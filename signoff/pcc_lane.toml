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

# port budgets of the lane; every lane port is registered at both ends, so
# clk_core ports get the top-to-lane register path less the far register's
# own delays, as derived in the lane's functional constraints
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_ring"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[48]"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]
load_ff = 6.0

[[timing.port]]
name = "ring_quiet"
modes = ["func"]
output_ns = [0.0, 2.25]
load_ff = 6.0

[[timing.port]]
name = "scan_out[48]"
modes = ["func"]
output_ns = [0.0, 2.25]
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# clock-domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.ack", "u_ring.u_core.allow_q", "u_ring.u_engine.req"]
reason = "request, acknowledge and access allowance of the ring handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_engine.req_write", "u_ring.u_engine.req_address", "u_ring.u_engine.req_wdata"]
reason = "held while the request is high and taken in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.ack_rdata", "u_ring.u_core.ack_status"]
reason = "held while the acknowledge is high and taken in clk_ring only after the synchronized acknowledge"

# power over the bench's sustained-traffic window, as at the top
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# faults of the design review inside the lane, each put back alone
[[fault]]
patch = "tests/faults/delay_clamp.patch"
fails = "bench:run/test=delay_limits,seed=3"

[[fault]]
patch = "tests/faults/step_pending.patch"
fails = "bench:run/test=drift,seed=4"

[[fault]]
patch = "tests/faults/gated_access.patch"
fails = "bench:run/test=idle,seed=2"

[[fault]]
patch = "tests/faults/gradient_discard.patch"
fails = "bench:run/test=workload,seed=1"
