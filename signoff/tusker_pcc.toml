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

# target of release 1.2, kept in release 1.3 with the spares inside it: the
# top's own cell area not above release 1.1's (4,540.97 um2 in 1.1's
# sign-off)
[[goal]]
figure = "cell_area_um2"
max = 4540.97

# target of release 1.3: power at full load at most 1% above release 1.2's
# whole run (205.589 mW, SRAMs by their typical-only view, an estimate);
# the standard cells alone are held to 1% above 185.385 mW by make
# idle-ratio
[[goal]]
figure = "power_mw"
max = 207.645

# faults of release 1.1's change: the change undone, the overload mask
# alone undone, and review finding R18 undone. The bench's twelve runs carry
# the overload cases: full_scale ends with the overload case, idle with the
# clearing case and reset_tx with the reset case.
[[fault]]
patch = "tests/faults/overload_ignored.patch"
fails = "bench:run/test=full_scale,seed=7"

[[fault]]
patch = "tests/faults/overload_adapts.patch"
fails = "bench:run/test=full_scale,seed=7"

[[fault]]
patch = "tests/faults/overload_clear_wins.patch"
fails = "bench:run/test=idle,seed=2"

# faults of release 1.2, which only the clock-gating bench reaches: the
# summer's gates without their flush hold (review R19), and the step gate
# on the lanes' unqualified power_valid (review R22)
[[fault]]
patch = "tests/faults/summer_no_flush.patch"
command = "make bench-gating"
says = "GATING FAIL"

[[fault]]
patch = "tests/faults/step_gate_raw_power.patch"
command = "make bench-gating"
says = "GATING FAIL"

# faults that the clock-gating runs of the review's closing cases catch:
# the step gate's hold reloaded by the lanes' requests alone (queue), the
# power capture qualified by the request (queue, frozen_power), a lane gate
# that closes when its enable returns while it is closing (reenable), and
# the active bit masked a sample late behind the refill (every run but sweep)
[[fault]]
patch = "tests/faults/step_hold_lanes_only.patch"
command = "make bench-gating"
says = "GATING FAIL"

[[fault]]
patch = "tests/faults/power_capture_request.patch"
command = "make bench-gating"
says = "GATING FAIL"

[[fault]]
patch = "tests/faults/lane_gate_reopen_closes.patch"
command = "make bench-gating"
says = "GATING FAIL"

[[fault]]
patch = "tests/faults/active_after_refill.patch"
command = "make bench-gating"
says = "GATING FAIL"

# faults of the design review, each put back alone in a copy of the RTL
[[fault]]
patch = "tests/faults/delay_clamp.patch"
fails = "bench:run/test=delay_limits,seed=3"

[[fault]]
patch = "tests/faults/step_pending.patch"
fails = "bench:run/test=drift,seed=4"

[[fault]]
patch = "tests/faults/gate_closed_reset.patch"
fails = "bench:run/test=reset_core,seed=10"

[[fault]]
patch = "tests/faults/fifo_unit_reset.patch"
fails = "bench:run/test=reset_core,seed=10"

[[fault]]
patch = "tests/faults/gated_access.patch"
fails = "bench:run/test=idle,seed=2"

# No legal port traffic reaches this finding, since only one packet may be
# on the ring, so the lane gate's own bench catches it.
[[fault]]
patch = "tests/faults/gate_close_quiet.patch"
command = "make lane-gate-check"
says = "GATE FAIL"

[[fault]]
patch = "tests/faults/sample_phase.patch"
fails = "bench:run/test=reset_core,seed=10"

[[fault]]
patch = "tests/faults/gradient_discard.patch"
fails = "bench:run/test=workload,seed=1"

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

# scan, added after synthesis
# The top's own chain segments sit between the scan inputs and the first
# lane, so the first lane's scan inputs are rewired; with scan_en at 0 the
# lanes ignore them.
[[inserted]]
hold = { scan_en = 0, "u_lane_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, through the lanes' own chains; the RTL ties scan_out[50:49] low and connects the first lane's scan inputs to the ports"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_sync_core.stage0", "u_reset.u_sync_core.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through two clk_core flops"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_reset.u_sync_tx.stage0", "u_reset.u_sync_tx.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through two clk_tx flops"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset.u_sync_ring.stage0", "u_reset.u_sync_ring.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through two clk_ring flops"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_fifo.tx_reset_delay", "u_fifo.u_sync_core_reset.stage0", "u_fifo.u_sync_core_reset.stage1", "u_fifo.u_sync_tx_reset.stage0"]
modes = ["func"]
reason = "the clk_tx reset's assertion through its synchronizer's clear reaches only the write pointer's reset delay and the FIFO's reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset.ring_lane_q", "u_ring.ring_reset_q"]
modes = ["func"]
reason = "the ring reset's assertion through its synchronizer's clear reaches only the lane and node reset stages"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_sync_core.stage1", "u_reset.u_sync_tx.stage1"]
modes = ["func"]
reason = "each domain's synchronized reset enters the FIFO's other side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.overflow_tx", "u_lane_*.ring_quiet", "u_ring.u_core.ack", "u_ring.u_core.allow_q", "u_ring.u_engine.req"]
reason = "Gray write and read pointers and the writer's overflow flag of the reference FIFO, each lane node's quiet flag, and the ring handshake's request, acknowledge and allowance, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_engine.req_write", "u_ring.u_engine.req_address", "u_ring.u_engine.req_wdata"]
reason = "held while the request is high and taken in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.ack_rdata", "u_ring.u_core.ack_status"]
reason = "held while the acknowledge is high and taken in clk_ring only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word_q"]
reason = "FIFO words, read at one entry a sample period from the start at a fill of 2 seen through the synchronized write pointer, 7 to 9 clk_core cycles after each is written and as long before it is written again at every clk_tx phase, so a slip of up to 3 sample periods either way still leaves at least one clk_core cycle; a read of an entry not yet written or written again sets the FIFO error bit by the lap bit that the word carries (specification, Power, latency and storage)"

# The core reset synchronizer clears asynchronously, and its output is the
# synchronous reset of every clk_core register, so the pin's assertion
# reaches their reset logic unclocked. Each register then stays in reset for
# at least two more cycles, which overwrites any value taken in the
# assertion cycle.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assertion of the core reset into the synchronous reset of the clk_core registers, which stays asserted for at least two cycles after release of the pin"

# Faults that only the bench's probes see. Sign-off's bench may not reach
# inside the design, so the bench runs with the probes bound catch them.
[[fault]]
patch = "tests/faults/broadcast_extra_stage.patch"
command = "make bench-probes"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/ring_node_early.patch"
command = "make bench-probes"
says = "BENCH FAIL"
