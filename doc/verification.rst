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
                                 data left unchanged on refused packets, register values
lane state                       DELAY range, LANE_STATUS limit bits and a bound on every
                                 coefficient, per lane, at the end of a scenario
unknown values                   no output unknown after reset (four-state simulator)
================================ ===============================================================

Runs
----

=============== ================================= =========================================================
run             scenario                          covers
=============== ================================= =========================================================
workload        all eight lanes adapting          throughput and latency figures, the power window,
                                                  LANE_STATE, TOP_STATUS, POWER against the carrier
idle            no lane enabled, then the loop    the idle power window, register map and reset values,
                driven into both limits           refused access to a gated lane (R5), R1 limits, R3
delay_limits    every lane at D_MIN, then D_MAX   R1 cancellation at both limits, delay clamps
drift           echo delay drifting               R2, each lane's DELAY polled throughout
power_step      a carrier from zero to full scale R7, POWER exactly 0 while silent, no coefficient
                                                  saturation after the jump
column          one lane of a column disabled     R8, R5, an access right behind a gate close (refused)
                                                  and right behind a re-open
full_scale      full-scale input                  R9 (block power without wrap)
reenable        a lane disabled and re-enabled    R10, LANE_STATE while stopped and while refilling
adapt_toggle    adaptation toggled mid-block      R11, coefficients frozen while adaptation is off
reset_core      rst_core_n alone in mid-traffic   R4, the sample in the first cycle after release
                                                  dropped, rx_phase_error, both sample phases, a lane
                                                  read in flight refused
reset_tx        rst_tx_n alone in mid-traffic     R4, replicas masked during the refill, registers kept,
                                                  a reference word in the first cycle after release
reset_ring      rst_ring_n alone in mid-traffic   R5, a packet cut by the reset never returns, a packet
                                                  in the first ring cycle after release is lost, every
                                                  lane keeps running
=============== ================================= =========================================================

The first receive sample comes an even number of cycles after the core
reset in workload, delay_min, power_step, column, reenable and reset_tx,
and an odd number in the others, so both sample phases are covered.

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
