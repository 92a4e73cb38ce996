Verification
============

The top-level testbench ``tusker_pcc_tb`` was written from the
specification and the interface document, apart from the RTL. It replays
the scenarios of the reference model (Reference model, Testbench files)
and adds the exact checks that the specification allows. The lane is
tested where it stands in the top level, as instance ``dut.u_lane_0``, and
every copy of it runs in each scenario.

Stimulus and checks
-------------------

The bench generates the eight reference carriers with the model's own
generator and checks each word against the model's ``refcheck`` file. It
drives the receive samples, the events (ring packets, carrier changes and
one-domain resets) at the sample periods the scenario gives, and compares
every cancelled output with the receive sample that produced it.

Inputs change 10 ps after a clock edge, never on it, so that the order of a
stimulus change and the edge's own sampling cannot depend on the
simulator.

================================ ===============================================================
check                            rule
================================ ===============================================================
latency                          every cancelled output exactly 2 cycles after its receive
                                 sample (limit 5)
throughput                       one cancelled output every 2 cycles over the workload window
exact windows                    cancelled output equal to the receive sample wherever no lane
                                 is active (the model flags these windows)
receive energy                   each window's receive energy equal to the model's, so that no
                                 sample is lost or repeated
cancellation                     each window's ERLE within the model's bounds, which hold the
                                 worst case over both FIFO latencies and three ring timings plus
                                 a 3 dB margin, because the block at which a lane starts adapting
                                 depends on asynchronous ring timing
ring                             status codes, returned hop count (sent minus 9, modulo 16),
                                 data left unchanged on refused packets, register values, and
                                 the cycle in which every packet returns, from the bench's own
                                 clock edges by the rules of Tusker-PCC interface (Ring,
                                 Timing), where a crossing whose two edges lie within 5 ps may
                                 go either way
lane state                       DELAY range, LANE_STATUS limit bits and a bound on every
                                 coefficient, per lane, at the end of a scenario
unknown values                   no output unknown after reset (four-state simulator)
frozen sets                      with adaptation and the loop off and the reference running on
                                 past the scenario, every cancelled output of a fixed receive
                                 pattern equal to the pattern less the replicas that the sets
                                 read back give, bit for bit, and POWER equal to the exact power
                                 of a recent block at the lane's delay
one update                       one block of pattern samples with adaptation on changes every
                                 tap by exactly the specified update, for all lanes and again
                                 for lanes 6 and 7 alone, whose steps then arrive ahead of their
                                 gradients
delay write                      a DELAY write two samples away clears the set at the next
                                 boundary and moves the window, so POWER follows the new delay
stepping loop                    with a threshold of 0 and a hold of 1 the loop steps at every
                                 boundary, and every output follows the two states the set then
                                 swings between
inactive set                     with adaptation off, clearing LANE_ACTIVE leaves every set as
                                 it was
reset across a write             rst_core_n asserted for its minimum length at 120 offsets,
                                 0.65 ns apart, across a write to lane 0's LOOP_CFG: every
                                 write returns with the status and in the cycle that the
                                 timing rules give for the lane's falling allowance, refused if
                                 the reset came before its last byte, and LOOP_CFG reads its
                                 reset value afterwards
================================ ===============================================================

The exact checks take the FIFO latency as F or F + 1 for the whole run.
Both are tried, and every output and every POWER read must agree with the
same one.

The specification leaves open whether a write acknowledged just before a
core reset took effect before the reset cleared it, and the bench does not
check it. It also leaves the power of the block in which a written delay is
applied undefined, and no check reads it.

Runs
----

=============== ================================= =========================================================
run             scenario                          covers
=============== ================================= =========================================================
workload        all eight lanes adapting          throughput and latency figures, the power window,
                                                  LANE_STATE, TOP_STATUS, POWER against the carrier,
                                                  then the frozen sets, one update, the delay write
                                                  and the stepping loop
idle            no lane enabled, then the loop    the idle power window, register map and reset values,
                driven into both limits           refused access to a gated lane (R5), R1 limits, R3
delay_limits    every lane at D_MIN, then D_MAX   R1 cancellation at both limits, delay clamps
drift           echo delay drifting               R2, each lane's DELAY polled throughout
power_step      a carrier from zero to full scale R7, POWER exactly 0 while silent, no coefficient
                                                  saturation after the jump
column          one lane of a column disabled     R8, R5, an access right behind a gate close (refused)
                                                  and right behind a re-open
full_scale      full-scale input                  R9 (block power without wrap)
reenable        a lane disabled and re-enabled    R10, LANE_STATE while stopped and while refilling,
                                                  then every set kept while inactive
adapt_toggle    adaptation toggled mid-block      R11, coefficients frozen while adaptation is off
reset_core      rst_core_n alone in mid-traffic   R4, the sample in the first cycle after release
                                                  dropped, rx_phase_error, both sample phases, a lane
                                                  read in flight refused, then the reset across a write
reset_tx        rst_tx_n alone in mid-traffic     R4, replicas masked during the refill, registers kept,
                                                  a reference word in the first cycle after release
reset_ring      rst_ring_n alone in mid-traffic   R5, a packet cut by the reset never returns, a packet
                                                  in the first ring cycle after release is lost, every
                                                  lane keeps running
=============== ================================= =========================================================

The first receive sample comes an even number of cycles after the core
reset in workload, delay_min, power_step, column, reenable and reset_tx,
and an odd number in the others, so both sample phases are covered.

Mutants
-------

The sign-off mutant check flattens the RTL with Yosys and runs every bench
run on the flattened copy in Verilator, first with no mutant and then with
each mutant drawn. The step normalizer once wrote each lane's step through
a part select at a variable offset. Flattened, that write became a shifted
mask whose part select Verilator clips to lane 0, so lanes 1 to 7 never
adapted and every run failed on the copy while the RTL passed. The write
now has one decoded enable a lane, which was proved equivalent to the old
form.

Most survivors of the first count changed the datapath by less than the
ERLE bounds can see. The checks on frozen sets, one update and the stepping
loop compare outputs, POWER and coefficients bit for bit. The lane's last
ring survivors changed only the cycle in which a packet returns, which the
specification did not fix then. The interface now gives that cycle for
every packet (Tusker-PCC interface, Ring, Timing), and the bench checks it.
A lane that takes its allowance as 1 at the status byte refuses a gated
access one cycle late and fails in column. A lane that gives up an access
at the first low sample of its allowance fails in the reset across a write,
where 25 of the 120 writes are given up after their request with seed 10
(44 accepted, 51 refused at the status byte). The counts, with the default
draw and 8 threads, are the following.

===== ============ ============= ========= ======================
level all modules  control logic bars      mutant check time
===== ============ ============= ========= ======================
top   26 of 30     14 of 20      26 and 14 760 s
lane  27 of 30     19 of 20      26 and 14 341 s
===== ============ ============= ========= ======================

The lane's mutants are simulated in all eight lanes of the top level. Both
counts come from each level's mutant check alone, on the final bench, whose
twelve runs take 19 s together in Verilator. The survivors below are left,
with the reason no run reaches them.

===== ========================================== ==========================================================
level mutant                                     reason
===== ========================================== ==========================================================
top   refused status constant in the ring        reached only when a packet finds the acknowledge of the
      engine's wait for a stale acknowledge      previous access still visible and ring_allow falls at the
      (lane 0)                                   same time, which one packet at a time on the ring never
                                                 gives
top   bit 8 of the west-end error register       the register reloads every period, and the inverted bit
      inverted                                   is back in place in the cycle in which the lanes take the
                                                 error
top   first stage of the lanes' ring reset       the lanes leave the ring reset one clk_ring cycle earlier,
      stuck at 0                                 and no packet from the top node can reach them in that
                                                 cycle
top   lane 1 taken as open in the column-open    column 1 keeps its strobes running while both its lanes
      mask                                       are gated, which only costs power
top   next value of step_ready inverted (lane 6) after the step arrives the flag toggles every cycle, so
                                                 the update starts at most one cycle later and still
                                                 reaches the set before the boundary
top   ring core leaves DONE through BUSY         one extra clk_core cycle before IDLE, far shorter than the
      (lane 2)                                   time before the next request can arrive
top   pending set flagged by every write of an   an update never runs across a boundary, so every write
      update, not only the first (lane 7)        follows the first within the same block
top   lane 1's pending bit inverted in the       lane 0 is served again while nothing is pending, with the
      step normalizer's search                   step it already has, because its new step always arrives
                                                 before its gradient is held
top   strobe_last reset to 1 (lane 0)            the lane's strobes are off after a core reset until the
                                                 phase locks, so the extra cycle reads nothing that is used
top   gate 3's close count reset to 8            the gate closes 8 cycles earlier after a core reset, after
                                                 the lane's own reset has already acted
lane  !allow_q stuck at 0 in the ring core's     the clk_core half stays busy instead of idle while its
      exit from BUSY                             allowance is 0. The allowance falls under a busy access
                                                 only in a core reset, which clears the state at the same
                                                 edge, because a write to LANE_CLK_EN is itself a packet
                                                 and can never overlap a lane access
lane  real_part reset to 1 in the FIR            the wrong select lasts only through the reset, while the
                                                 replica is muted
lane  data_valid[1] stuck at 1 in the window     a word is only ever read after it has arrived, except
                                                 while the window refills after a DELAY write. Those
                                                 samples reach only the power of that block, which the
                                                 specification leaves undefined, and a discarded gradient
lane  tag_valid of the wrong entry checked on    both tags are valid whenever a word arrives, except while
      arrival (control)                          the window refills after a DELAY write, as above
===== ========================================== ==========================================================

Coverage
--------

The sign-off coverage check runs every bench run on the RTL and counts lines
and branches, each module's instances as one. With the final bench it gives
the following, against a bar of 90% for each.

===== ================== ==================
level lines              branches
===== ================== ==================
top   1,091 of 1,109     529 of 546
lane  707 of 721         368 of 381
===== ================== ==================

Known gaps
----------

These are weaknesses of the testbench that were found and are not yet
closed. Each stays listed until a run shows it.

- A lane that adds the gradient of the block before a delay step to the
  shifted set (the fault the specification's discard rule removes) was
  planted in a copy of the RTL and passed every run. At the step size the
  scenarios use, the wrong update is smaller than the ERLE bounds allow.
- The 14-bit saturation of the error (review finding R9) cannot be reached
  through the ports. The largest error in full_scale is 4,361 against a
  limit of 8,191, because a converged canceller fed by a 12-bit receive
  input never builds a replica sum above three times full scale.
- In the four-state simulator, power_step, full_scale and reenable were
  not run.
