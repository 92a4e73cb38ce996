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
unknown values                   no output unknown after reset (four-state simulator, Runs)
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
discard across a step            the same loop with adaptation on: every gradient meets a step
                                 at the boundary after its block and is discarded (R16), so
                                 every output still follows the same two states, bit for bit
inactive set                     with adaptation off, clearing LANE_ACTIVE leaves every set as
                                 it was
reset across a write             rst_core_n asserted for its minimum length at 120 offsets,
                                 0.65 ns apart, across a write to lane 0's LOOP_CFG: every
                                 write returns with the status and in the cycle that the
                                 timing rules give for the lane's falling allowance, refused if
                                 the reset came before its last byte, and LOOP_CFG reads its
                                 reset value afterwards
================================ ===============================================================

Two figures are measured by probes bound to modules of the design
(``tb/tusker_pcc_tb_probes.svh``), because no top-level port shows them.
A probe samples on the falling edge of its clock.

================================ ===============================================================
probe                            rule
================================ ===============================================================
error broadcast                  every error at a lane's update engine (``lane_nlms``) matched
                                 with the latest equal error formed at the subtractor
                                 (``pcc_rx``) with ``error_load``, at most 3 cycles later, in
                                 every run and every open lane. An error formed more than two
                                 cycles before a lane's clock restarts is not counted.
ring reset margin                at each lane's ports, from the first clk_ring cycle with
                                 ``rst_ring`` low to the first with ``ring_in_valid`` high, at
                                 least 1 after every ring reset, and for the write of
                                 reset_ring exactly 2 at lane 0 and at least twice the hop count
                                 at the others
column ports                     ``sample_strobe``, ``block_strobe`` and ``hist_wr_pos`` at 0 at
                                 a lane's ports while both gates of its column are closed
lane clock stops                 every stop of a lane's gated clock an even number of clk_core
                                 cycles, counted at its lane gate, in every run. A stop that a
                                 core reset ends is not counted, because the lane is reset.
history read phase               ``hist_rd_en`` never 1 at a lane's ports in a cycle of the
                                 lane's clock in which ``sample_strobe`` is 1, in every run
FIFO reads                       while fifo_slip watches, every valid word that the FIFO hands
                                 on (``rd_data`` of ``pcc_ref_fifo``) equal to the bus word
                                 after the one it handed on before
================================ ===============================================================

Sign-off's bench check refuses a bench that reaches inside the design, so
the binds stand apart in ``tests/probes/bench_probes.sv``, and those of the
last three probes in ``tests/probes/clock_probes.sv``. ``make
bench-probes`` builds the unchanged bench with that file in the four-state
simulator and runs all twelve runs and gate_phase (Clock holds and
refills), in CI and in ``make signoff``. It fails on any BENCH FAIL and
when a figure is missing: the two below, ``lane_clock_stops`` of
gate_phase and ``fifo_words_watched`` of drift. Sign-off's own bench
runs, the flattened copy of the mutant check and the netlists of gate
simulation have no probes, and those runs note that the figures were not
measured.

================================ ========= ====================================================
figure                           value     run
================================ ========= ====================================================
``error_broadcast_cycles``       3         workload, seed 1, 19,124 errors at each lane, worst
                                           over the eight lanes (limit 3)
``ring_reset_margin_cycles``     2         reset_ring, seed 12, least over the eight lanes
                                           (at least 1)
================================ ========= ====================================================

Both figures come from the bench of commit 58870d0, built in Verilator with
the command of the sign-off bench check and run alone, and ``make
bench-probes`` at the commit that split the binds out gave the same two.
The twelve runs take 34 s there.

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
                                                  then the frozen sets, one update, the delay write,
                                                  the stepping loop and the discard across a step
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
                                                  lane keeps running, then nine more ring resets: a
                                                  top-level packet taken at edge 1 to 8 after the
                                                  release is lost before edge 6 and handled from it,
                                                  and a write to lane 4 from the node's first cycle is
                                                  accepted in the cycle of Ring, Timing, with the ring
                                                  reset margin
=============== ================================= =========================================================

The first receive sample comes an even number of cycles after the core
reset in workload, delay_min, power_step, column, reenable and reset_tx,
and an odd number in the others, so both sample phases are covered.

``make bench-four-state`` runs idle, reset_core, workload, power_step,
full_scale and reenable in the four-state simulator, where the bench's own
checks also fail on an unknown ``cancel_valid``, or on unknown
``cancel_i`` and ``cancel_q`` while it is high. All six pass, in 35 s
together at commit 627277a. It also runs the four tests of Clock holds and
refills alone, and refill once more with every lane at TAPS 8. The eleven
runs pass in 13 s together at commit 138ac21, on four threads.

Clock holds and refills
-----------------------

Four tests cover the closures of the lane gates, the history refill at the
longest delays and the slips of the reference FIFO. The bench can hold
clk_core or clk_tx low for whole cycles, after which the clock goes on at
its old phase, and it moves clk_tx to another phase only while every
domain is in reset. While a clock is held, the bench numbers the reference
words by clk_tx cycle, so reference sample n stays word n - F for as long
as the FIFO loses and repeats nothing. The tests give pattern samples, not
a scenario of the reference model, and start the block afresh. Overloaded
samples keep every set as it is while the lanes adapt, and their outputs
still show the replicas, so each stretch is checked bit for bit against
sets that the bench computes from one adapted block, at FIFO latency F or
F + 1 for the whole stretch.

Sign-off allows twelve runs, so refill, fifo_slip and fifo_overflow are
played at the end of delay_limits, drift and power_step. gate_phase is
judged by the probes alone and runs only in ``make bench-probes``. Each
test also runs alone under its own name.

=============== ============= ================================================ ==========================================
test            run           drives                                           checks
=============== ============= ================================================ ==========================================
gate_phase      alone,        32 closes and reopens of every lane gate by      every stop of each lane's clock even and no
                seed 13       writes to LANE_CLK_EN, each aimed at one cycle   history read in a first cycle (probes), at
                              of the sample period, 8 of each of the four      least 32 stops and some reads at each lane,
                              pairs, with 0 to 6 ring cycles between the two   every gate open at the end
                              writes (closures of 178 to 216 cycles)
refill          delay_limits  every lane at DELAY 1,278 to 1,284, adapting,    every output from the opening on, against
                              MU 0x8000. The gates are closed and opened       the arithmetic: the lanes adapt that block
                              again, then rst_tx_n is pulsed, each aimed so    from zero sets if the bit rose before it
                              that the effective active bit rises 3 to 6       and not at all if it rose inside it, and
                              samples before a block boundary, and again 6 to  every lane active at the end of each
                              8 after one. Samples are overloaded except in    trial
                              the block after the rise, or the one holding it
fifo_slip       drift         at four clk_tx phases a quarter period apart,    every output against the sets of that
                              every lane at DELAY 20 to 69 adapting on one     block at one FIFO latency through all
                              block after its refill and on overloaded         four holds, TOP_STATUS bits 2 to 0 at
                              samples after it; clk_core held for 6 cycles,    0b010 after each, and with the probe
                              clk_tx for 3 cycles twice, clk_core for 6        every word the FIFO hands on in sequence
fifo_overflow   power_step    16 trials, each after a core reset: clk_core     TOP_STATUS 0x2 before each hold, and
                              held for 2, 4, 6, 10, 24, 30, 32, 36, 56, 64,    after it 0x2 for 2 to 6 cycles of clk_core
                              90, 100 and 7,003 cycles, clk_tx for 8, 16 and   and 0x6 for every other hold
                              100 cycles
=============== ============= ================================================ ==========================================

The refill aims count 1,291 samples and a lag beyond them: 3 samples from
the clk_core edge at which the opening write lands (Tusker-PCC interface,
Ring, Timing), and from the release of rst_tx_n the FIFO latency that the
first trial showed and 6 samples more. Both lags were measured on the
RTL, and each aim leaves a sample either way. A history that counts
refilled 11 samples early lets its lane adapt in the trials whose bit
rises after a boundary, and after the gates opened that block reads
positions not yet written since. refill also runs with the bench and every
lane at TAPS 8, where a delay of 1,284 reaches 1,291 samples back. The
lanes are set by ``tb/lane_taps_8.sv``, and that run is only in ``make
bench-four-state``, because sign-off's bench may not set parameters.

At commit 138ac21 every test passes. gate_phase gives 264 stops over the
eight lanes, none odd, and fifo_slip matches F at two of its phases and
F + 1 at the other two, with 3,679 words watched and none out of
sequence. The three host runs take at most 0.15 s more each in Verilator,
and ``make bench-probes`` with gate_phase takes 14 s on two threads.

The probes of a lane's clock count the cycles of clk_core between two
edges of the gated clock, at the lane gate, so a hold of clk_core itself
adds nothing. The error broadcast probe keeps its clock period across a
hold, and an error formed before a hold is not counted, as after a lane's
clock restarts.

Clock-gating bench
------------------

A second bench, ``gating_tb`` in ``tb/gating``, covers the top's clock
gates of release 1.2 (design review R19 to R22 and the cases of its table
without a number) and the resets with lanes closed. It replays the
clock-gating scenarios of the reference model (Reference model,
Clock-gating scenarios) and compares every cancelled output with the
model's, bit for bit, for the FIFO latency F or F + 1 that each stretch
between FIFO restarts shows from its first distinguishing output on. Every
sample that the model drops must give no output, and every read of kind
0x02 must return the model's value exactly. ``make bench-gating`` runs it
in the four-state simulator with the binds of
``tests/probes/gating_probes.sv``, which it needs, and passes only if every
run ends with its ``GATING PASS`` line. The ten runs take 13 s together.

The bench sets the cycle of every ring access of the events. A packet of
period P for the node at hop p is started so that the node's clk_core half
completes its access in the cycle after the clk_core edge that takes
receive sample P + 48 + 4p, and the model takes the write at that sample
plus 6. By Ring, Timing that edge is the third clk_core edge after the
packet's clk_ring edge 6 + 2p (the fifth in a lane), so the bench stretches
the low phase of the last idle clk_ring cycle before the packet by up to
one clk_ring period, to put that ring edge 150 to 300 ps (a seed's choice)
after a clk_core edge. A probe on each node's clk_core half records the
edge after which each access completes, and a packet that completes
elsewhere, or that the ring reaches too late to aim, fails the run. The
offset of 6 samples is that of the design: with 5 or 7 the first output
after a lane closes differs from the model's. A run of kind 0x05 is aimed
one cycle later. Aimed packets leave the random clk_ring phase of the seed
to the packets of the sweep and to those in the first ring cycle after a
reset.

=============== ================== ==========================================================
run             scenario           covers
=============== ================== ==========================================================
flush           gate_flush         R19: outputs after the last lane of a column, a whole
                                   column and the last lanes are cleared by one write each
enable_alone    gate_enable_alone  R20: outputs, LANE_STATE and the partner lane's set after
                                   a clock enable is cleared alone, and the kept set read back
                                   while the lane refills
history_gap     gate_history_gap   R21: outputs after restarts 1,931 and 700 samples later
reset_core      gate_reset_core    rst_core_n alone with lanes closed, the samples of the reset
                                   and the one in the first cycle after the release dropped, a
                                   write in the first ring cycle accepted
reset_tx        gate_reset_tx      rst_tx_n alone with lanes closed, outputs during and after
                                   the refill, a write in the first ring cycle accepted
reset_ring      gate_reset_ring    rst_ring_n alone, every output through it, a write in the
                                   node's first cycle accepted and acting
sweep           gate_sweep         R22: 24 closes, each aimed at the cycle of a read or of a block
                                   power, each gate's enable against its deadline
queue           gate_queue         every lane closed by one write with its block power taken at
                                   the edge at which the gate enables fall
frozen_power    gate_frozen_power  the last open lane closed with ``power_valid`` at 1, then
                                   reopened
reenable        gate_reenable      the only open lane's clock enable cleared and set again before
                                   its gate has closed
=============== ================== ==========================================================

Every output of the ten runs is compared except in three stretches without
valid receive samples, 576 periods in all. Each holds an event whose sample
the bench does not set:

=========== ============= ================================================================
run         periods       event
=========== ============= ================================================================
reset_tx    6,080-6,175   the FIFO stop at the tx reset of period 6,144, whose sample
                          depends on the clk_tx phase through the FIFO's reset synchronizers
reset_tx    7,360-7,615   the end of the refill after the FIFO restart, 2 to 20 periods after
                          the release in the model, and lane 6 opened in the first ring cycle
                          after it
reset_ring  7,360-7,583   the end of lane 5's refill, opened in the ring node's first cycle out
                          of reset, whose packet the bench starts at a fixed clk_ring edge and
                          does not aim
=========== ============= ================================================================

Each stretch begins two blocks before the earliest sample at which the
event can act and ends one block after the latest, so that no gradient
meets it. Before this aiming the bench left out 150 to 250 periods around
every ring write and read, 7,200 periods over the seven runs of that time.

In the sweep the bench opens one lane, waits for two reads and two block
powers on the lane's grid, and starts the closing write at the clk_ring
edge that makes the lane's last clock edge the one that raises
``hist_rd_en`` or ``power_valid``. The latency from that edge to the last
clock edge is learnt for each eighth of the clk_core period in which the
edge falls, and a trial in a phase not yet seen is taken as it comes. The
run reports how many trials closed a lane with each output at 1, and fails
if either count is 0. After every trial, and after a final idle window of
4,000 cycles, each lane's SRAM chip enable must be 0 from two cycles after
its ``hist_en`` fell and its block power at the step normalizer from one
cycle after its ``gate_open`` fell. Each of the top's gates must hold its
enable at 0 from the cycle that the specification states (Clock gates at the
top), counted from the edge at which the named enable or valid bit fell:

========================== ===================================================
gate                       enable 0 after
========================== ===================================================
history packer             ``hist_en`` of its lane, plus 1
history SRAM               ``hist_en`` of its lane, plus 2, and equal to the
                           SRAM's chip enable in every cycle outside a core
                           reset, in every run
summer lane stage          ``gate_open`` of its lane, plus 1
summer column stage        the later ``gate_open`` of its column, plus 2
summer spine               the last ``gate_open``, plus 7
broadcast column stage     the later ``gate_open`` of its column
step normalizer            the last ``gate_open``, plus 16, or the last valid
                           bit of the power capture and the normalizer, plus
                           17, whichever is later
========================== ===================================================

The valid bits of the normalizer are its queue of block powers, the
divisor, the set-up stage, the eight quotient stages and the steps out. The
run prints the least margin of each kind over all checks. On the RTL of
commit a99ffb9 every kind closes exactly at its stated cycle, and the SRAM
gates two cycles ahead of their bound, which the specification does not
state and the bench takes from the packer's last edge. The same deadlines
are checked at the end of queue, frozen_power and reenable, and in
frozen_power also after lane 5 has closed.

The three runs of the review's cases without a number aim their closes from
the lanes' grid. Every lane sends its block power 53 cycles after the first
edge of a block, and a lane gate closes 28 cycles after the access that
clears its enable, so a write of period 28 (mod 32) closes a lane at the
edge that its ``power_valid`` rises at, and the same write aimed one cycle
later closes it just after its block power has been taken. Each run fails
if its aim was missed.

- queue: all eight lanes adapt and are closed by one write of kind 0x05.
  Every ``gate_open`` must fall at one edge, at which the step normalizer
  has taken all eight block powers. Then exactly one step a lane must leave
  the normalizer, none may reach a lane's port through the broadcast, no
  valid bit of the normalizer may be 1 after its last clocked edge, and
  every gate must close by its stated cycle.
- frozen_power: lanes 1 and 5 adapt, lane 1 is closed, and then lane 5 at
  the edge that raises its ``power_valid``, which must be 1 at its last
  edge. Every gate must then close by its stated cycle. Lane 5 is reopened
  with its active bit still set: the normalizer must take exactly one block
  power of it, at the edge after its ``gate_open`` rises, and exactly one
  step must reach its port in the next 40 cycles. It refills, adapts again
  and is closed, and every output and LANE_STATE read is exact.
- reenable: lane 2 adapts alone. Its clock enable is cleared and set again
  by the next packet, 128 periods later. A packet may start only once the
  one before it has returned, so the ring cannot set the bit again before
  the gate closes, 28 cycles after the clearing access. The bench therefore
  holds lane 2's ``ring_quiet`` at 0 at the input of its lane gate from
  before the clearing access until four cycles after the setting one, as a
  ring half that is still busy would. The lane gate must stay open, the
  gates of the summer, the broadcast and the normalizer that follow its
  request must never hold a 0 enable, ``hist_en`` must fall after the
  clearing access and be 1 again after the setting one, and LANE_STATE
  must show the refill started over. Every output is exact.

Faults of the design that ``make bench-gating`` catches, each a patch in
``tests/faults`` applied to a scratch copy of the tree and run against the
whole bench, with the first failing line:

=========================== ============== ======================================================
fault                       caught by      first failing line
=========================== ============== ======================================================
``summer_no_flush``         every run but  flush: period 4,660, the output right after lane 1's
                            sweep          replica leaves the sum
``step_gate_raw_power``     sweep,         sweep: trial 7, the normalizer's enable 1 after edge
                            frozen_power   6,438, stated to be 0 from edge 6,323
``step_hold_lanes_only``    queue          lane 4's step held at the normalizer's output, none
                                           out for lanes 5 to 7, and a valid bit still 1 when
                                           its clock stopped
``power_capture_request``   queue,         frozen_power: two block powers of lane 5 at the
                            frozen_power   normalizer when it reopens, and two steps sent to it
``lane_gate_reopen_closes`` reenable       lane 2's gate closed after edge 8,631, after the
                                           setting access at edge 8,623
``active_after_refill``     every run but  flush: period 4,662, the first sample after lane 1
                            sweep          closes, one sample before the model masks it
=========================== ============== ======================================================

All six stand in the top's sign-off fault check, each with ``make
bench-gating`` as its test. ``active_after_refill`` (the effective active bit falls with the
refill state instead of the clock enable, one sample late) passes the bench
as it was before the aiming, and fails now on the first output after each
close. ``power_capture_request`` (the power capture qualified with the lane
gate's request) is the only one of the new faults that two runs catch.

The probes find the gates by their instance paths, and a gate of no known
kind fails the run. ``GATING_TOP_GATES`` (make) gives the number of the
top's gates that the design must have. ``make bench-gating-bad`` runs flush
against a copy of its case with one output of the last stretch one step
off, and must fail on that period alone.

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

========= ============ ============= ========= ======================
level     all modules  control logic bars      mutant check time
========= ============ ============= ========= ======================
top       26 of 30     14 of 20      26 and 14 760 s
lane      27 of 30     19 of 20      26 and 14 341 s
top, 1.1  26 of 30     14 of 20      26 and 14 2,970 s, whole run
top, 1.2  26 of 30     14 of 20      26 and 14 828 s, 6 threads
top, 1.2  26 of 30     14 of 20      26 and 14 2,820 s, whole run
========= ============ ============= ========= ======================

The last row is the mutant check of the release run of 1.2 (run 26).

The third row is the mutant check of the 1.1 configuration in the release
run of 1.1, on the patched copy's RTL and bench. Its ten survivors are the
ten of the top above, all in logic of release 1.0. The one mutant drawn in
the new logic in a development run, the error valid stuck at 1 in
``pcc_rx``, was caught by workload.

The clock gates of release 1.2 change the top's draw, and its first count
in CI on the 1.2 RTL caught 13 of the 20 control mutants. Lane 1's packer
gate enabled from the history enable alone was new among the survivors.
Lane 1's pending bit inverted in the step normalizer's search, a survivor
of every earlier count, makes the normalizer issue lane 0 whenever nothing
is pending and never issue lane 1 while it is the only lane pending. Every
earlier case opens lane 1 only together with a lane above it, which lane 1
is served ahead of, so no run saw it. The overload_clear case now ends with lane 1 adapting alone
(Reference model, Scenarios), where the mutant leaves the lane without a
step, and idle fails on each checked window of that stretch with an ERLE
of 0.0 dB against bounds of 22.85 dB and more. The last row is the count
with that case, from ``signoff run signoff/tusker_pcc.toml --only mutants
-j 6``.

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
                                                 cycle; the probes' margin check fails on it (Known gaps)
top   lane 1 taken as open in the column-open    column 1 keeps its strobes running while both its lanes
      mask                                       are gated; the probes' column check fails on it (Known
                                                 gaps)
top   next value of step_ready inverted (lane 6) after the step arrives the flag toggles every cycle, so
                                                 the update starts at most one cycle later and still
                                                 reaches the set before the boundary
top   ring core leaves DONE through BUSY         one extra clk_core cycle before IDLE, far shorter than the
      (lane 2)                                   time before the next request can arrive
top   pending set flagged by every write of an   an update never runs across a boundary, so every write
      update, not only the first (lane 7)        follows the first within the same block
top   lane 1's packer gate enabled from the      the history loses the first sample after the gate opens
      history enable alone (release 1.2)         when the history enable rises in a sample-load cycle, and
                                                 its refill ends one sample later. That place is written
                                                 again before the lane can turn active, and what the lost
                                                 sample still moves (one block power, the activation by
                                                 one sample and, above a delay of 1,280, the first
                                                 gradient) lies at a sample that the ring timing sets,
                                                 where the bench checks only ERLE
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

Faults
------

Each serious finding of the design review that a change to the RTL can put
back is kept as a patch in ``tests/faults``, which the sign-off fault check
applies alone to a copy of the project before it runs the bench there. The
patch must turn the run named in its entry from a pass into a fail. R6, the
outline, lies outside the RTL, and the moderate findings have no patch. The
lane's configuration lists the four patches that change the lane's own
files.

================= ======= ======================================= ============== ====================================
patch             finding fault put back                          runs failing   first failure in the named run
================= ======= ======================================= ============== ====================================
delay_clamp       R1      a written delay is not clamped to       delay_limits   ERLE 4.48 dB in window 6, bound
                          [D_MIN, D_MAX]                                         23.41 dB
step_pending      R2      a step that meets a pending set loads   10 of 12       drift: ERLE 5.13 dB in window 7,
                          it unshifted                                           bound 15.58 dB
gate_closed_reset R3      the lane gates closed, not forced       reset_core     a write across the core reset
                          open, during the core reset                            refused in ring cycle 34, where the
                                                                                 timing rules give 31
fifo_unit_reset   R4      a core reset alone leaves the FIFO's    reset_core     TOP_STATUS reads 0x6 after the
                          write side running                                     reset (FIFO error), expected 0x2
gated_access      R5      the lane's ring half ignores its        idle, column,  idle: a read of a gated lane never
                          allowance                               reenable,      comes back
                                                                  reset_core
gate_close_quiet  R14     a lane gate closes 8 cycles after its   none; the      the gate closed 0 clk_core cycles
                          enable falls, without ``ring_quiet``    lane gate's    after ring_quiet rose, in each of
                                                                  bench fails    three closes
sample_phase      R15     the sample phase runs from the core     8 of 12        reset_core: the sample of period
                          reset, not from the first ``rx_valid``                 8,225 has no output
gradient_discard  R16     a step does not discard the gradient    workload       period 85,152 while the loop steps
                          of the block before it                                 with adaptation on: cancel (279,
                                                                                 -313), the two states give (269,
                                                                                 -324)
================= ======= ======================================= ============== ====================================

These are the results of ``signoff run signoff/tusker_pcc.toml --only
faults -j 3`` at commit 627277a. The same bench runs in the four-state
simulator fail in the same runs with the same first failures.

The check first runs the bench on a clean copy and then on one copy a
fault, so each entry costs a build of the bench in Verilator and all twelve
runs. Naming one run in ``fails`` narrows only what is judged. Every run is
still simulated, and the build takes most of the time. On a machine shared
with other work, each copy took 150 to 222 s on one core, and the lane's
copies failed in the same runs as the top's.

The fault list was timed on its own, not inside a whole run, where it
shares the cores with the other checks. At three cores it takes a third
to almost half of the top's last whole run (32 minutes), and a fifth of
the lane's (39 to 57 minutes), as recorded in Whole sign-off of both
levels, second pass.

===== ======= ============================================== ========== ========
level entries command                                        commit     time
===== ======= ============================================== ========== ========
top   8       ``signoff run signoff/tusker_pcc.toml --only   627277a    703 s
              faults -j 3``                                  594fd7c    865 s
lane  4       ``signoff run signoff/pcc_lane.toml --only     627277a    530 s
              faults -j 3``
===== ======= ============================================== ========== ========

The second run of the top gave the same results, with the entry of R14
then open on the pending list. No legal port traffic reaches R14: a write
to LANE_CLK_EN is itself a packet, and only one packet may be on the ring,
so no lane access is in a lane's clk_core half when its gate closes. Its
entry therefore runs the lane gate's own bench (``make lane-gate-check``,
``tb/gate/lane_gate_tb.sv``). The bench models the lane's clk_ring half,
which holds ``ring_quiet`` low while its synchronized allowance is high and
for 0, 3 or 40 clk_ring cycles after it falls, as an access in flight
would. It fails the run if the gated clock stops before ``ring_quiet`` has
been 1 for the two clk_core cycles of the gate's synchronizer, or if the
gate does not close within 2,000 cycles. On the RTL the gate closes 18, 33
and 237 clk_core cycles after its enable falls. With the patch it closes
after 11 cycles in each case, 0 cycles after ``ring_quiet`` rises, and
the bench fails three times.

Scan shift
----------

Sign-off does not follow the scan chains, so they are traced by
simulating a shift through the routed netlists in the four-state
simulator. ``make scan-shift-lane`` runs the lane's final netlist alone,
and ``make scan-shift-top`` the top's final netlist with the lane's final
netlist in all eight places. The cells are the kit's own models, renamed
for the LVT and SLVT cells and stripped of timing by
``scripts/cell_models.py``, which writes them into the build folder. The
SRAM, which no chain passes through, is the testbench's model.

From release 1.3 the trace (``scripts/scan_trace.py``) names each spare
flop of the spare plan, which no chain passes, as left out for that reason
with its clock pin tied low, and fails where a chain passes a spare flop;
the record counts every other flop that no chain passes as a fault, as
before.

The testbench ``tb/scan/scan_shift_tb.sv`` holds ``test_mode`` and
``scan_en`` at 1 and the reset pins inactive, as in the shift mode's
constraints, and runs every clock at 10 ns. The flops start unknown. For
1,456 cycles it drives an independent random bit into every scan input and
records every scan output. For each chain it then finds the delay and
polarity with which the output repeats the input bit for bit, and that
delay is the chain's length. Every chain thus carries at least 256 random
bits through its whole length.

=========== ======================================================================
check       rule
=========== ======================================================================
intact      one delay of 0 to 1,200 cycles repeats every bit that has had time to
            arrive, and no output in that window is unknown
length      at most 1,000 flops, and not 0
polarity    inverted exactly when the length is odd, because each scan flop
            (SDFHx1 to SDFHx4) has only an inverting output and nothing else on a
            chain may invert
ring order  at the top, each lane's own scan output repeats the bits later than
            the lane before it in ring order, and the last lane's at the top's
            scan output
record      exactly the chain's own recorded length, and at the top the cycle at
            which each lane's scan output repeats the bits (below)
=========== ======================================================================

Each chain's own length is found in the netlists, apart from the
simulation. ``scripts/scan_trace.py`` follows every chain from its scan
input to its scan output, through buffers and inverters and at the top over
each lane, and counts its scan flops and inversions. The lane's record is
its placed netlist, which the placement step writes right after the
stitching. Its chains must hold the totals of the placement log, and the
lane's routed netlist must hold the same chains. The top's stitching writes
the length of each of its own segments to ``scan_chains.txt``, which the
routed top must match. A clk_core chain and the clk_ring chain of the top
must hold that segment plus eight times the lane's recorded chain of the
same index, and a clk_tx chain its segment alone. Because the segment lies
between the scan input and the first lane, the k-th lane in ring order must
repeat the bits after the segment and k lane chains.
``scripts/scan_record.py`` makes these comparisons, and every measured
length must equal its record exactly.

``make scan-shift-lane-bad`` and ``make scan-shift-top-bad`` each make two
copies of the netlist (``scripts/break_scan.py``). In the first the scan
input of the first scan flop is left open, and the target passes only if
that one chain fails. In the second that flop is taken out and a buffer
joins its scan input and output nets, so the chain stays intact with one
flop fewer. The shift itself passes, and the target passes only if the
record then fails that chain as one flop shorter.

======================== ====== ============ ======== ====== ==================================
run                      chains flops        inverted time   result
======================== ====== ============ ======== ====== ==================================
lane, clk_core           48     106 to 107   19       15 s   pass, each equal to its record
lane, clk_ring           1      89           1               pass
top, clk_core            48     940 to 949   15       32 s   pass, each equal to its record
top, clk_ring            1      804          0               pass
top, clk_tx              2      875          2               pass
lane, one input open     49                           19 s   chain 23 broken, 48 pass
lane, one flop bypassed  49                                  chain 23 of 105 flops, recorded 106
top, one input open      51                           34 s   chain 29 broken, 50 pass
top, one flop bypassed   51                                  chain 29 of 948 flops, recorded 949
======================== ====== ============ ======== ====== ==================================

Times are those of the make targets on two cores, the tracing included,
and the top's includes the lane's run, on which it depends. The figures
come from the signed-off netlists of both levels, as the run record
(Reset and scan checks on the signed-off netlists) gives them.

The shift has no delays, so it shows the connections, not the timing of
the chains, which the sign-off timing of the shift mode covers. It has no
capture cycle, and ``scan_en`` never switches. All clocks run in phase.

Reset in four states
--------------------

``make reset-four-state`` simulates the RTL of the top level and its eight
lanes in the four-state simulator (``tb/reset/reset_unknown_tb.sv``). No
ring access is made, so every lane stays disabled with LANE_CLK_EN and
LANE_ACTIVE at their reset value of 0. Every register starts unknown, and
each data input (``rx_i``, ``rx_q``, ``ref_data``, ``ring_in_data``) is
unknown whenever its valid is low.

#. All three reset pins are asserted from the start, with the clocks
   running, for the minimum length of each.
#. The pins are released one at a time, 40 clk_core cycles apart, in the
   order core, tx, ring in one run and ring, tx, core in the other.
#. 2,000 clk_core cycles pass with no input.
#. For 4,000 clk_core cycles a receive sample arrives every other cycle and
   the reference every clk_tx cycle. Meanwhile ``rst_tx_n``,
   ``rst_ring_n`` and ``rst_core_n`` are each asserted alone for the
   minimum length, between clock edges, and released.

From the end of the minimum reset length to the end of the run, the
signals below are sampled 50 ps after every edge of every clock, and any X
or Z fails the run. Ring data counts only while its valid is high, because
a ring byte means nothing without it.

============================== ===================================================================
where                          signals
============================== ===================================================================
top level ports                ``cancel_valid``, ``ring_out_valid``, ``ring_out_data``,
                               ``scan_out``
top level registers            LANE_CLK_EN, LANE_ACTIVE, TOP_STATUS (``rx_phase_error``, FIFO
                               running, FIFO error)
each lane gate                 gate enable, gated clock, ``ring_allow``, effective active bit,
                               history write enable, history refilled
each lane's inputs             ``rst_core``, ``rst_ring``, ``sample_strobe``, ``block_strobe``,
                               ``hist_wr_pos``, ``active``, ``ring_allow``, ``err_valid``,
                               ``step_valid``, ``ring_in_valid``, ``ring_in_data``
each lane's outputs            ``hist_rd_en``, ``hist_rd_addr``, ``power_valid``,
                               ``ring_out_valid``, ``ring_out_data``, ``ring_quiet``, ``scan_out``
inside each lane               adaptation gate enable and its gated clock
============================== ===================================================================

``make reset-four-state-bad`` runs two copies of the RTL, made in the
build folder, and passes only if both fail: one without the reset of
LANE_CLK_EN, and one whose lane gates are closed during reset, the fault of
design review finding R3.

============================== ========= =============================================================
run                            result    first unknown signals
============================== ========= =============================================================
core, tx, ring                 pass      none in 20,627 samples of 209 signals
ring, tx, core                 pass      none in 20,627 samples of 209 signals
LANE_CLK_EN without reset      fail      LANE_CLK_EN at the end of the minimum reset, then every
                                         lane's gate enable, clock, ``ring_allow``, history write
                                         enable and ``ring_quiet`` (41 signals)
lane gates closed in reset     fail      every lane's ``hist_rd_en``, ``hist_rd_addr``,
                                         ``power_valid``, adaptation gate enable and adaptation
                                         clock (40 signals)
============================== ========= =============================================================

Each run takes under a second. Signals are seen only at the sample
points. Data outputs (``cancel_i``, ``cancel_q``, replicas, power, error
and step) are not checked, and neither is any lane register that no port
shows.

Routed netlists
~~~~~~~~~~~~~~~

``make reset-four-state-netlist`` runs the same bench, in both release
orders, on the top's routed netlist with the lane's routed netlist in all
eight places and the testbench's SRAM model. The cells are the models of
the scan shift check, without timing. A netlist keeps no register or gate
signal by name, so each is probed at its cell: a register at its flop's
``QN``, a clock gate at its ``ENA`` and ``GCLK`` pins.
``scripts/reset_probes.py`` finds these cells by the RTL names that
synthesis leaves in them, and the run probes the RTL run's signals apart
from the nine scan outputs (200 of 209), for the reason below.

The cell models are held to the kit's Liberty functions in three values
first (``scripts/cell_x_check.py``), because a model that turns an unknown
mux select or flop input into a known value would hide the very fault the
bench looks for. Every model is driven with each combination of 0, 1 and x
on its inputs. The scan flops, the reset synchronizer's set-reset flops and
the clock gate also go through sequences of prior state, inputs and clock
levels, with x on the clock too. Each output is compared with the Liberty
function over every completion of the unknown inputs. A known output where
the completions differ is optimistic and fails the check. An x where they
all agree is pessimistic and is only counted.

``make reset-four-state-netlist-bad`` passes only if both of its copies
fail. In a copy of the cell models, the flop primitive takes an unknown D
as 0 at a rising clock. In a copy of the top's netlist,
``scripts/break_reset.py`` ties off the core reset inputs of the D logic of
LANE_CLK_EN bit 0 (an AO32 input, and a NOR2 input in a copy of that NOR2,
so that bits 1 to 7 keep their reset).

============================== ====== ============================================================
run                            result figures
============================== ====== ============================================================
cell models                    pass   113,792 vectors on 222 models, none optimistic. 320
                                      pessimistic outputs, all in the scan flops, for a clock
                                      that goes from 1 through x to 0
core, tx, ring, first run      fail   9 of 209 signals unknown from the end of the minimum
                                      reset: the top's ``scan_out`` and each lane's
core, tx, ring                 pass   none in 20,627 samples of 200 signals
ring, tx, core                 pass   none in 20,627 samples of 200 signals
models taking an unknown D     fail   752 optimistic outputs of the scan flops
as 0
LANE_CLK_EN bit 0 without its  fail   28 signals: LANE_CLK_EN, lane 0's gate enable, clock,
reset                                 ``ring_allow``, history write enable and refilled bit,
                                      adaptation gate enable and clock, and 8 of its port
                                      signals, lane 4's ``hist_wr_pos`` and strobes (the other
                                      lane of its column), and the 9 scan outputs
============================== ====== ============================================================

The good run takes 62 s on two cores, of which the cell model check takes
about 35 s, and the bad run 135 s. The figures come from the signed-off
netlists of both levels (run record: Reset and scan checks on the
signed-off netlists).

The netlists differ from the RTL in the scan outputs alone. The RTL ties
them low, while the routed netlists drive each from the ``QN`` of its
chain's last flop. At 5,000 ns in the core-first run, 28 of the lane's 49
scan outputs were unknown: 26 chains end on a flop without reset, and two
on bits 10 and 5 of the IM3 block's ``power_sum``, which are reset but take
unknown data while the lane runs through its gate's close count after the
release. The top's ``scan_out[48:0]`` repeat lane 4's. Its
``scan_out[50:49]`` end on FIFO entries, which have no reset and are
unknown until the reference writes them. Every other signal, each gate
enable and gated clock included, stays known in both orders, and no clock
gate model adds an unknown. The specification now states that outside the
shift mode each scan output carries the last flop of its chain and is
undefined, so the chip must ignore it (Tusker-PCC specification, Scan).
The netlist run therefore no longer probes the scan outputs. The RTL run
still does, and the scan shift check covers them in the shift mode.

A copy of the top's netlist whose core reset synchronizer has its last
flop's set pin tied high gives the same 9 signals and no other. That flop
takes the set value from the first one at its next clock edge, so the
check cannot see the fault. That copy was made by hand and is not a target.
Idle power ratio
----------------

With every lane gate closed, the standard-cell power must be at most 15%
of full load. ``make idle-ratio`` measures it on the routed and extracted
netlists of both levels, with the testbench's ``idle`` run (seed 2) as the
closed state and its ``workload`` run (seed 1), all eight lanes adapting,
as full load. Each run's window is the one its FIGURE lines mark, 6,976
cycles of clk_core in ``idle`` and 17,920 in ``workload``.

Activity is simulated on each level's own routed netlist. The bench is
first run on the RTL under a harness (``tests/power/activity_window.sv``)
that takes the window from plusargs. The first run must pass, and its
FIGURE lines give the window. A second run, which must reach the same
start, records the port traffic of every lane (``lane_traffic``, bound
into ``pcc_lane``) from time 0 to the window's end. The two levels are
then simulated apart:

=========== =========================================== ==========================================
level       simulation                                  check of the simulation
=========== =========================================== ==========================================
lane        its netlist alone, under a harness          every output change that the RTL run
            (``tests/power/lane_replay.sv``) that       recorded inside the window equals the
            replays one lane's recorded traffic from    netlist's output (scan outputs excepted)
            time 0, eight runs a window
top         its netlist in the unchanged bench, with    no bench failure up to the window's end,
            the eight lanes as RTL                      and the window's start reached at the
                                                        RTL's time
=========== =========================================== ==========================================

In the replay, the clocks change at their recorded times and the other
inputs 1 fs later, because the RTL's lane registers sampled the values
from before the edge that launched them. The netlists run in two states,
without cell delays, with cell models written from the Liberty functions
(``scripts/cell_functions.py``). These hold the logic alone, which made a
lane simulate seven times faster than with the kit's models. The idle
window has no lane output change to compare, because the lanes' clocks
stop at the end of reset.

Each simulation traces its level from the window's start to its end. The
simulator counts toggles and high time from the start of tracing but
writes DURATION and T0 from time 0, so ``scripts/saif_window.py`` writes
each level's part of the file with the window's duration, under the
design's path in the bench, and the top's file without the RTL lanes. The
top's clk_core must toggle twice a cycle of the window. A bit that is 1
when tracing starts gains one toggle, at most one toggle a net over the
window.

Power is taken at the typical corner (TT, 0.7 V, 25 C), the corner of
sign-off's own power check, with the RVT, LVT and SLVT libraries, the
functional constraints and propagated clocks. The top's netlist and
parasitics are read with each lane's routed netlist and parasitics under
its instance, and the nine activity files of a run are read onto them.
Standard-cell power is that of every cell of both levels except the eight
SRAMs. The SRAM power is reported apart and not counted. It comes from the
SRAM's typical-only Liberty view, so it is an estimate, while sign-off
counts each SRAM at 2 mW. Each run's SRAM line is marked as an estimate and
gives release 1.1's figure beside it (24.706 mW idle, 25.163 mW at full
load).

The top's own power is also summed by unit of the RTL and by kind of cell,
the kinds being those of a lane's figures: clock cells, whose every output
is a clock net, registers and other logic. The routed netlist keeps the
RTL instance at the front of each register's and gate's name
(``u_fifo.ref_data_q[0]``, ``u_gate_3.u_gate.u_icg``), and those cells go
to their unit by name. The SRAMs' clock buffers (``clk_sram``) and gates
(``u_ram_gate`` of each history) form a unit of their own. A clock buffer
without such a name belongs to the unit of the gate above it, or else to
the tree of the clock port that drives it. The cells that synthesis and
the repairs name by number belong to the unit of every cell they feed, and
count as shared where these lie in several units, in a lane or at a port,
so the reference bus's buffers count in the FIFO. ``make idle-ratio``
prints the idle figure of each unit in the three kinds, with the unit's
full load beside it.

The timer takes the activity of a clock network's pins from the clocks of
the constraints wherever a free-running clock reaches them, and the
simulated activity everywhere else, so the gated lane clocks follow the
simulation. The clock networks are 5.0% of the top's cell pins and 0.07% of
a lane's. Every other pin must carry simulated activity, and each level
must have at least 90% of its pins annotated. The floor leaves room for
the top's clock pins and a larger clock tree, while a file read under the
wrong path annotates no pin at all.

The former method, RTL activity on the registers, clock gates, SRAM
outputs and inputs with the rest propagated by the timer
(``flow/power/propagated.tcl``), is still run and printed beside the
result, but not judged. It overstates the lanes at full load 2.2 times,
because the timer takes the inputs of every gate as independent, which the
bits of the datapath's words are not.

The check fails on any of the following, and on a missing input file, a
failed bench run, an unparsed SAIF or traffic line, a report section that
is missing, or a tool error:

=============================================== ============================
condition                                       limit
=============================================== ============================
lane netlist outputs against the RTL run, at    all equal, and as many
each recorded change in the workload window     compared as recorded
top netlist in the bench up to the window's     no failure, same start
end
cell pins with simulated activity, each level   at least 90%, and every
                                                other pin on a clock network
top clk_core in the window                      2 toggles a cycle, within 2
lane clocks at the lane flops, idle             0 toggles
lane clocks at the lane flops, workload         2 per cycle, within 1%
levels and SRAMs added, against the timer's     within 0.1%
total
units of the top added, against the top's own   within 0.1%, and cells in
power                                           every unit
idle over full standard-cell power              at most 15%
top's own cells in the idle window              at most 8.0 mW
standard cells at full load                     at most 185.733 mW
=============================================== ============================

The last two limits are goals of release 1.2, each judged on a line of its
own. The full-load limit is release 1.1's figure in its release run.

``make idle-ratio-bad`` passes only if two bad inputs both fail: the top's
idle activity written one level too deep in the hierarchy, which annotates
no pin of the top, and lane 0's workload traffic with one output change in
the window inverted, which the replay must report. The netlists and
parasitics default to the finished databases of both levels
(``POWER_TOP_NETLIST``, ``POWER_TOP_SPEF``, ``POWER_LANE_NETLIST``,
``POWER_LANE_SPEF``).

On the layouts of run 19 (run record Idle power ratio from simulated
activity) the ratio was 14.37 mW over 185.71 mW, 7.74%, and on those of
release 1.0 (run record Whole sign-off from a clean clone, release 1.0) it
is 14.39 mW over 185.72 mW, 7.75%. One lane draws 21.02 to
21.42 mW at full load, against sign-off's 21.0 mW for the lane over the
same workload window:

=================== ====================== ===================
one lane, workload  ``u_lane_0``, mW       sign-off, mW
=================== ====================== ===================
clock tree          3.09                   3.03
registers           9.49                   9.46
other cells         8.62                   8.51
total               21.20                  21.0
=================== ====================== ===================

The whole target takes about 12 minutes on three cores, most of it in the
eight lanes' workload replays of 2.5 to 3.5 minutes each.

Coverage
--------

The sign-off coverage check runs every bench run on the RTL and counts lines
and branches, each module's instances as one. With the final bench it gives
the following, against a bar of 90% for each.

========= ================== ==================
level     lines              branches
========= ================== ==================
top       1,091 of 1,109     529 of 546
lane      707 of 721         368 of 381
top, 1.1  1,098 of 1,116     533 of 550
top, 1.2  1,126 of 1,144     539 of 556
========= ================== ==================

The third row is the coverage check of the 1.1 configuration in the
release run of 1.1, on the patched copy's RTL and bench, and the last the
top's in the release run of 1.2 (run 26), on the gated RTL with the 1.1
bench and the renewed overload_clear case.

Planted faults
--------------

Each fault is a patch under ``tests/faults`` with a ``[[fault]]`` entry in
the top's sign-off configuration, which must make ``make bench-probes``
print BENCH FAIL. Each was applied to a copy of the project and run there.

================================ ==================================================================
fault                            first failing line
================================ ==================================================================
broadcast_extra_stage            ``BENCH FAIL workload: error (63, 117) reached lane 0's update
                                 engine 4 cycles after it was formed (limit 3)``
ring_node_early                  ``BENCH FAIL reset_ring: the first ring byte after a ring reset
                                 reached lane 0's node 0 cycles after it left reset (at least 1)``
================================ ==================================================================

The sign-off fault check runs both in every whole run of the top.

Release 1.1
-----------

Release 1.1 is verified in the patched copy of the project that ``make
eco-src`` writes (Tusker-PCC specification, Releases). The copy's bench is
the 1.0 bench with the patch of release 1.1, and its cases are written
again by the patched reference model. Of the 1.0 scenarios only full_scale
holds overloaded samples, so only its cases change. The sign-off command
allows the bench twelve runs, all of which release 1.0 uses, so each of
the three new cases is played at the end of a run, after that run's own
scenario:

=============== ============== ===============================================================
case            run            covers
=============== ============== ===============================================================
overload        full_scale     each of the four codes alone and in bursts while every lane
                               adapts, coefficients and replica against the model bit for bit
                               after each, ``rx_overload`` read, cleared and read again, and a
                               full-scale code in an empty period and in a sample dropped in
                               the other phase, neither of which sets the bit
overload_reset  reset_tx       a clip in the first period after a core reset and after a tx
                               reset alone, a core reset that clears the bit, ID after each
                               core reset
overload_clear  idle           R18: a clip, a clear by a ring write, a clip in the cycle of a
                               clearing write (the bit stays 1), a write with bit 3 at 0, ID,
                               then lane 1 adapting alone (Mutants)
=============== ============== ===============================================================

Three faults of release 1.1 are planted by the top's sign-off fault check,
beside the ten faults of release 1.0 and the six of the clock gates above
(19 in all):

=================== =============================================== =========================================
patch               fault put back                                  first failure in the named run
=================== =============================================== =========================================
overload_ignored    the behaviour of release 1.0: no mask and no    full_scale, and also idle and reset_tx
                    flag
overload_adapts     the overloaded sample's error counted for       full_scale: ERLE 20.58 dB in window 11,
                    adaptation, as in release 1.0                   bound 25.13 dB, then lane 0 tap 0
                                                                    (402, 2399) after one block, model
                                                                    (1227, 3868)
overload_clear_wins a clearing write wins over a set in the same    idle: a clip in the cycle of a clearing
                    cycle (R18)                                     write reads TOP_STATUS 0x2, expected 0xa
=================== =============================================== =========================================

The first failing lines above are those of the four-state simulator with
each patch applied to a copy of the 1.1 sources, before the clearing case
gained its writes to other registers. Eleven mutants of the new logic were
also planted by hand in the four-state simulator (each compare constant, a
set on a sample that is not accepted, the clear's bit and address, a clear
on any write, a lost reset, the read bit at 0, the mask on I alone). Two,
a clear by address alone and a clear on any write, survived until the
clearing case wrote bit 3 to other registers, and all eleven fail the
bench now. The three runs that carry
the new cases, and the cases alone, pass in the four-state simulator.

The project's own checks run on the 1.1 top in the patched copy, with the
lane of release 1.0: scan shift through every chain, reset in four states
on the RTL and on the routed netlists, flat timing, the flat clock figures,
the threshold-voltage share, the layout figures, the idle-to-full power
ratio, the bench with its probes (the error broadcast is still 3 cycles),
the lane gate's bench and the top's Liberty against flat timing, each with
its bad-input case. The routed netlist's cell models now include the plain
flop of the new flag, which the four-state cell check drives like the scan
flops.

The new flop ``u_ring.rx_overload`` is a plain flop outside the scan
chains, so every chain and its recorded length stay as in release 1.0.
Its state is observed through TOP_STATUS, and a scan test does not reach
it.

Known gaps
----------

These are weaknesses of the testbench that were found and are not yet
closed. Each stays listed until a run shows it.

- The 14-bit saturation of the error (review finding R9) cannot be reached
  through the ports. The largest error in full_scale is 4,361 against a
  limit of 8,191, because a converged canceller fed by a 12-bit receive
  input never builds a replica sum above three times full scale.
- Six runs (delay_limits, drift, column, adapt_toggle, reset_tx and
  reset_ring) are not in ``make bench-four-state``.
- The ring delivers one packet at a time, so gate_phase closes the lane
  gates for 178 to 216 cycles only. Shorter closures, and a write that
  lands while a gate is still closing, are not reached there.
- The refill aims rest on lags measured on the RTL. A change of the FIFO's
  start or of the gate's opening by more than a sample moves a rise across
  the boundary, and the run then fails on a block that adapts, or does not,
  against the aim.
- fifo_slip and fifo_overflow start each hold at a falling edge of the
  held clock, wherever that edge falls in the sample period, and no test
  holds a clock across a ring access.
- The FIFO probe binds to the ports ``rd_en``, ``rd_valid``, ``rd_data``
  and ``running`` of ``pcc_ref_fifo``, and sign-off's own bench sees a
  lost or repeated entry only through the outputs and TOP_STATUS.
- The clock-gating bench compares no output in 576 periods of reset_tx and
  reset_ring, around the FIFO stop and restart of the tx reset and the
  refill that follows a write in the first ring cycle after a reset
  (Clock-gating bench). A wrong output confined to them is not seen.
- The clock-gating bench takes every aimed ring access at one phase of
  clk_core, 150 to 300 ps after its edge, and each run aims its packets at
  one cycle of the sample period (the second for kind 0x05). The model's
  offset of 6 samples is taken from the design and rests on these aims.
- The top-level testbench's workload run matched the FIFO latency F at 9
  of 16 clk_tx phases (seeds 21 to 36) and F + 1 at the other 7. A design
  one reference sample off for a whole stretch would pass both benches,
  since the specification allows either latency.
- At the 9 phases that give F, the workload run fails its single read of
  LANE_STATUS bit 2 at about period 5,660: lane 2's delay loop dithers
  between two delays at that latency and steps one period before the
  read, and the bit is 0 from a step's boundary until the next block's
  first error, as the design and the model agree. The sign-off seed gives
  F + 1 and passes. The read should take the bit from either of two reads,
  as the discard check does; that change is not made.
- The clock-gating bench checks the gates' deadlines in the sweep, with one
  lane open at a time, and at the closes of queue and frozen_power and the
  ends of the three new runs. Its other runs check only that every gate's
  enable is known and that each SRAM gate follows its chip enable.
- The clock enable set again before its gate has closed (reenable) is
  reached only with ``ring_quiet`` held at 0 by the bench, because the ring
  cannot deliver a second write within the 28 cycles. The run covers the
  lane gate's path back from closing to open, not a cause of that state.
- The locked bench of release 1.1 cannot see the SRAM's output between
  accesses, which release 1.2 holds where 1.1 left it unknown, so a read
  taken in the wrong cycle shows only as a wrong replica.
- The reset check on the routed netlists leaves out the scan outputs,
  which carry undefined values outside the shift mode (Reset in four
  states).
- A lane chain's record is traced in the lane's placed netlist, since the
  lane's stitching writes only its totals. The top's chains pass through
  the lanes and are held to the lanes' records.
- The reset check in four states and the scan shift run without cell
  delays. No scan capture cycle has been simulated.
- The mutant check's flattened copy has none of the modules that the
  probes bind to, so the probes cannot raise its counts. Two of the top's
  survivors were planted by hand in a copy of the RTL and ``make
  bench-probes`` failed on each: the lanes' first ring reset stage stuck at
  0 (``reset_ring``: the write reached lane 0's node 3 cycles after it left
  reset, the interface gives 2), and lane 1 taken as open in the
  column-open mask (``workload``: lane 1's column is gated, yet its port
  has ``hist_wr_pos`` 2). A hand copy of the third candidate, bit 8 of the
  west-end error register, inverted the bit at its use rather than in the
  register, failed on ERLE, and so says nothing about the mutant itself.
  The counts above are those of the mutant check in CI at the release
  commit, the same as before the probes.
