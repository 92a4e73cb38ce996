Reference model
===============

The reference model is a bit-accurate Python rendering of the Tusker-PCC
specification. It computes, for every sample period, the replica of each of
the eight lanes, the replica sum, the cancelled output and the shared error,
and at every block boundary the coefficient load, the delay loop, ring writes
of the delay and the activation rules, all with the integer widths of the
specification (Arithmetic). It was written from the specification before the
RTL, and the testbench uses it only through the files it generates in
``tests/cases``.

A scenario generator drives the model. It builds eight reference carriers, an
echo of each at an integer delay through a short complex channel with a small
third-order term, a remote-terminal signal and noise, and quantizes the sum
to the 12-bit receive port. Each scenario has fixed seeds, so the files are
regenerated exactly.

Running
-------

NumPy is the only package needed. Every command takes ``--taps``,
``--d-min``, ``--d-max`` and ``--fifo-latency`` (defaults 6, 14, 1250 and 6)
and ``--only NAME...`` to run some scenarios.

=================================== ======= =========================================================
command                             time    result
=================================== ======= =========================================================
``python3 model/generate.py``       7 s     rewrites ``tests/cases`` and prints each scenario's final ERLE
``python3 model/report.py``         7 s     ERLE of every window for every model run, and the final delays
``python3 model/check.py``          2 s     compares the model with a plain per-sample rendering
=================================== ======= =========================================================

``check.py`` runs a 6,144-sample stream with activation in mid-block, ring
writes of the delay (one clamped), a loop with a hold of 1 and 2, a lane
dropped and restored, a DELTA change and a core reset, for TAPS of 4, 6 and
8. It compares every cancelled output, the final delays, coefficients and
limit bits, and it fails when any rounding, tap offset, shift or loop rule of
the model is changed, but for the limit bits' rule. Its stream ends with
every limit bit clear, so a change of that rule passes.

The model is built from four modules:

================ ===========================================================================
module           contents
================ ===========================================================================
``pcc.py``       the block: register timeline, activation, lanes, summer and receive path
``stimulus.py``  reference carrier generator, echo, remote signal, noise and quantization
``scenarios.py`` the scenarios, the bench timings run for each, and the expected figures
``check.py``     the per-sample rendering used to cross-check ``pcc.py``
================ ===========================================================================

Model of the block
------------------

The model processes one block of 32 samples at a time. Within a block the
coefficient set and the delay are fixed, so the replica, the error and the
gradient of a block are computed together, and the per-sample activity of a
lane masks its replica and its error. The sample index is the receive index
of the specification, with the block grid starting at sample 0.

Register writes reach clk_core at a given sample. CTRL and LOOP_CFG are read
at the next block boundary, a DELAY write is applied at the next boundary,
and LANE_CLK_EN and LANE_ACTIVE change the effective active bit at once. A
lane's history counts as refilled 1,291 samples after its gate opened or the
reference FIFO restarted. MU and DELTA are taken as they stand when a block
ends, because the step of a block is computed from that block's power after
the block.

At a boundary the model loads c(k) with the update of block k-2, clears the
set when the lane has just become active, then applies a pending DELAY write
(clearing the set and discarding the gradients of blocks k-1 and k) or else
takes a loop vote on c(k). A step shifts the FIR and IM3 taps, zeroes the
vacated tap and discards the gradient of block k-1.

From release 1.1 a receive sample whose I or Q is -2048 or +2047 is
overloaded. The model masks its error out of every lane's gradient, as it
masks an empty sample's, and forms its cancelled output as before. The
coefficient sets then adapt without those samples, and the later replicas
and cancelled outputs change only through them. The block power still counts
every sample of the block. The model also keeps ``rx_overload`` for every
sample. An accepted overloaded sample sets it, a ring write of TOP_STATUS
with bit 3 at 1 clears it at the sample at which the write reaches
clk_core, and a core reset holds it clear. A set in the sample of a
clearing write wins. The expected reads of TOP_STATUS are taken from this
flag.

The specification leaves some behaviour open. The model takes the following
reading, and none of the expected figures depends on the choice:

* The loop votes only while the lane is effectively active. While it is
  inactive, and while ``loop_en`` is 0, the run is cleared.
* A DELAY write clears the run.
* The loop votes while ``adapt_en`` is 0, as the specification states. A
  balanced frozen set gives no steps.

The limit bits follow the rule of the specification (Delay loop). None of
the expected figures depends on that rule rather than one that keeps a bit
set until the delay changes. The only limit bits that the cases expect are
those read at the end of loop_limits, and both rules give them alike.

Stimulus
--------

Reference carriers
~~~~~~~~~~~~~~~~~~

The testbench generates the reference carriers itself, so the generator is
given here exactly. Carrier c has a 32-bit state, a mode and a gain, set by
the events file. In each sample period k, counted from 0 at the first
reference word, the state is advanced by ``s ^= s << 13; s ^= s >> 17;
s ^= s << 5`` (32 bits) and a symbol is drawn from the new state:

============ ======================================================
mode bit 2   symbol (a_i, a_q)
============ ======================================================
0 (16-QAM)   ``a_i = 2*(s & 3) - 3``, ``a_q = 2*((s >> 2) & 3) - 3``
1 (QPSK)     ``a_i = s[0] ? 2 : -2``, ``a_q = s[1] ? 2 : -2``
============ ======================================================

The symbols are shaped by the filter (-1, 2, 6, 2, -1), with zero symbols
before period 0, ``f[k] = -a[k] + 2a[k-1] + 6a[k-2] + 2a[k-3] - a[k-4]``.
The shaped sample is rotated by ``q = (mode[1:0] * k) mod 4`` quarter turns,
giving (f_i, f_q), (-f_q, f_i), (-f_i, -f_q) or (f_q, -f_i) for q = 0 to 3.
The port sample is ``x = sat_12((gain * r) >>> 8)`` for each of I and Q. A
gain event changes the gain from its period on. The state advances in every
period, also at a gain of 0.

At the nominal gains (5,000 to 6,800) a carrier has an RMS of 260 to 400 per
component, about -16 dBFS, and never clips. The full-scale gain of 17,000
(less 300 per lane) gives 790 to 1,010 RMS and clips about 0.5% of samples
at 12 bits.

Echo and receive samples
~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier's echo is its port samples through a complex channel whose first
tap is D + F samples after the port, where D is the delay in the
specification's indices for the smaller FIFO latency F. The channels are,
relative to the main tap, (0.15, 1, 0.4) in most scenarios, (0.15, 1, 0.5,
0.25) where the echo drifts, and (0.5, 1, 0.5, 0.25) or its reverse where
the loop is driven to a limit. The main tap is 0.26 to 0.36 and every tap has
its own fixed phase. A third-order term ``0.25 * main * x * abs(x)^2`` is
added one sample after the first tap, at -32 to -38 dB of the echo at
nominal level. A remote signal, shaped noise 30 dB under the total echo, and white
noise 40 dB under it are added, and the sum is rounded and saturated to 12
bits. The receive RMS is about 300 per component at nominal level and 820 at
full scale, where about 2.5% of receive samples clip.

These levels set the converged ERLE near 29 dB at nominal level, because the
remote signal and the noise cannot be cancelled. At full scale the
third-order term is stronger and receive clipping adds an error that no lane
can model. From release 1.1 the errors of the clipped samples are kept out
of adaptation.

Scenarios
---------

Every scenario but idle starts the same way. LANE_CLK_EN is written in
period 64, then MU, then CTRL, DELAY and LOOP_CFG of each lane, one packet
every 128 periods, and LANE_ACTIVE in period 3,392 (2,240 in column, which
configures five lanes). No lane is active before then, so the cancelled
output of windows 0 and 1 (0 to 2 outside column) equals the receive input
exactly.

=============== ======= ==============================================================================
scenario        periods content
=============== ======= ==============================================================================
workload        20,480  all eight lanes adapting with the loop on, echoes at delays 40 to 1,187
idle            4,096   no lane clock enabled and LANE_ACTIVE set to 0xFF, so every output is exact
delay_min       12,288  every lane at D_MIN with the loop off, odd lanes written D_MIN - 4 (clamped)
delay_max       12,288  every lane at D_MAX with the loop off, odd lanes written D_MAX + 100 (clamped)
loop_limits     12,288  echoes drift by four steps past D_MIN (lanes 0 to 3) and D_MAX (lanes 4 to 7)
drift           20,480  every echo steps by one sample four times, up on lanes 0 to 3, down on 4 to 7
power_step      20,480  carrier 3 silent until period 8,192, then at full scale, with lane 3 adapting
column          20,480  lanes 0, 2 and 3 off and their carriers silent, lanes 1 and 4 to 7 adapting
full_scale      20,480  full-scale carriers, every echo path inverted in period 12,288
reenable        20,480  lane 2 stopped in period 8,192 and restarted in period 11,264
adapt_toggle    20,480  adaptation off in mid-block, echo rotated by 90 degrees, adaptation on again
reset_core      20,480  rst_core_n for 32 periods from period 8,192, then the whole sequence again
reset_tx        20,480  rst_tx_n for 16 periods from period 8,192
reset_ring      20,480  rst_ring_n for 16 periods from period 8,192
=============== ======= ==============================================================================

The model of release 1.1 added three scenarios to the cases.
The bench plays each at the end of one of its runs, after that run's own
scenario: overload in ``full_scale``, overload_reset in ``reset_tx`` and
overload_clear in ``idle``. The sign-off command allows the bench twelve
runs, which release 1.0 already used.

=============== ======= ==============================================================================
scenario        periods content
=============== ======= ==============================================================================
overload        16,384  every lane adapting, a clip of each of the four codes alone and in bursts of 24,
                        each read, cleared and read again, then a burst of 320 with all four codes
overload_reset  20,480  clips in the first period after a core reset and after a tx reset alone, a
                        second core reset that clears the bit, ID read after each core reset
overload_clear  17,408  no lane enabled, clips cleared by writes of bit 3, writes that leave bit 3 at 0
                        or set every bit, ID read; then lane 1 alone adapting from period 6,144, with
                        the other carriers silent, and stopped again in period 15,488
=============== ======= ==============================================================================

Settings
~~~~~~~~

============ ========== =====================================================================
register     value      reason
============ ========== =====================================================================
MU           0x2000     converges to within 3 dB of the floor about 6,000 samples after the
                        lanes become active; 0x4000 loses 1 dB of floor and 0x8000 diverges
DELTA        0x000400   reset value, about 0.5% of a nominal block power
LOOP_CFG     0xC_0C00   threshold 3,072, ten times the edge-tap noise of a converged set and
                        below the smallest edge tap the loop must follow (about 4,300); hold of
                        12 blocks, longer than the relearning of a shifted set
============ ========== =====================================================================

With the reset value of LOOP_CFG (threshold 512, hold 4) the loop steps and
steps back every four blocks while a set is being relearned, about 900
delay changes in the drift scenario against the 32 that the echo needs.

Converged ERLE
~~~~~~~~~~~~~~

The figure is the ERLE of the last window, the lowest over the three bench
timings, for each FIFO latency, from ``python3 model/report.py`` with the
options of ``make cases``. The figures are those of release 1.3, whose FIFO
latency is one sample shorter and whose refill is 1,291 samples.

=============== ========== ========== ===================================================
scenario        F = 5      F = 6      note
=============== ========== ========== ===================================================
workload        29.0 dB    28.9 dB
idle            0.0 dB     0.0 dB     exact outputs throughout
delay_min       28.9 dB    28.9 dB
delay_max       28.2 dB    28.2 dB
loop_limits     13.6 dB    12.6 dB    part of each echo lies outside the window
drift           22.4 dB    23.0 dB
power_step      28.5 dB    28.5 dB
column          29.1 dB    29.2 dB
full_scale      21.6 dB    21.5 dB    receive clipping
reenable        29.3 dB    29.4 dB
adapt_toggle    28.5 dB    28.5 dB
reset_core      28.3 dB    28.3 dB
reset_tx        28.7 dB    28.7 dB
reset_ring      28.8 dB    28.9 dB
overload        28.5 dB    28.5 dB
overload_reset  24.6 dB    24.8 dB
overload_clear  0.0 dB     0.0 dB
=============== ========== ========== ===================================================

Bench timings and margins
~~~~~~~~~~~~~~~~~~~~~~~~~

The outputs of adapting lanes cannot be compared sample by sample. The FIFO
latency is F or F + 1 depending on the phase of clk_tx, and a ring write
takes effect at a block boundary that depends on the asynchronous ring
timing. Each scenario is therefore run for F and F + 1 and for writes that
take effect 0, 48 and 112 periods after the bench starts the packet, and
scenarios with a core or tx reset also for F changing across the reset. An
ERLE bound is the lowest (or highest) figure over these runs with a margin of
3 dB. The margin covers what the runs do not: the exact cycle of activation
inside a block changes which samples enter the first gradients, and with it
the noise of the adaptation. Between the runs a checked window moves by at
most 1.9 dB (full_scale), and by less than 1 dB once converged at nominal
level.

A delay bound is the range over the runs, widened by one sample on each side
for lanes whose loop is on and not held at a limit, because the loop has a
dead zone. The figures hold for the FIFO latency given to the generator. A
different F in the RTL moves every final delay, and the files must be
regenerated with ``--fifo-latency``, as with D_MIN, D_MAX and ``TAPS``.

Testbench files
---------------

Every file starts with a comment line that names the generator command.
Lines are hexadecimal words for ``$readmemh``, and a comment may follow a
word. Periods count from the first receive sample, which the bench drives in
the same sample period as the first reference word.

===================== ===========================================================================================
file                  one line
===================== ===========================================================================================
``NAME.rx.hex``       ``{rx_i[11:0], rx_q[11:0]}`` for one sample period, with ``rx_valid`` 1 in every period
``NAME.events.hex``   ``{period[23:0], kind[7:0], a[7:0], b[7:0], data[31:0]}``, in order of period
``NAME.refcheck.hex`` ``ref_data[191:0]`` of every 64th period, to check the bench's generator
``NAME.erle.hex``     ``{flags[3:0], rx_energy[39:0], cancel_max[39:0], cancel_min[39:0], lower[15:0], upper[15:0]}``
                      for window w, samples 1,024w to 1,024w + 1,023
``NAME.lanes.hex``    ``{flags[3:0], delay_lo[11:0], delay_hi[11:0], status[3:0], coef_bound[19:0]}`` for lane l
===================== ===========================================================================================

Event kinds:

====== ================================================================================
kind   meaning
====== ================================================================================
0x01   ring write of data to register b at hop a, started in that period, status 0x01
0x02   ring read of register b at hop a, expecting data and status 0x01
0x03   ring read of register b at hop a (lanes 0 to 3 at hops 1 to 4, lanes 7 to 4 at hops 5 to 8), checked against the lanes file
0x10   carrier a: seed data, mode b
0x11   carrier a: gain data from this period on
0x20   reset of domain a (0 core, 1 tx, 2 ring), asserted for data sample periods
0xFF   end of the stream after period - 1
====== ================================================================================

The bench starts each ring packet in the period given, or later only if the
previous packet has not returned, and events are at least 128 periods apart.

An ERLE line is checked as follows, with energies summed as ``i^2 + q^2``
over the window's cancelled outputs and the matching receive samples.
Windows that contain a core or tx reset carry no bound. ``lower`` and
``upper`` are signed, in hundredths of a dB, and bit 3 of ``flags`` is 0.

====== ===================================================================================
flag   check
====== ===================================================================================
bit 0  cancelled energy at most ``cancel_max``, an ERLE of at least ``lower``
bit 1  cancelled energy at least ``cancel_min``, an ERLE of at most ``upper``
bit 2  every cancelled output of the window equals its receive sample
====== ===================================================================================

A lanes line is checked against the reads of kind 0x03: DELAY within
``delay_lo`` to ``delay_hi`` (flag bit 0), LANE_STATUS bits 1 and 0 equal to
``status`` (flag bit 1), and every COEF and IM3 read at most ``coef_bound``
in magnitude (flag bit 2).

Clock-gating scenarios
----------------------

The clock-gating bench compares every cancelled output and some register
reads bit for bit. It starts each packet of the events so that the node
completes its access in the cycle after the clk_core edge that takes receive
sample P + 48 + 4p, for a packet of period P at ring hop p, and one cycle
later for kind 0x05. The model takes the write or read at that sample plus
6, the offset at which the design's mask first removes a closing lane's
replica. Reads must find their register unchanged two samples either side.
Writes that reach clk_core near a block boundary are avoided, because the
model's activation rules hold at block level: an event of period P lands at
sample 22 of its block when P is a multiple of 32.

Events whose sample the bench does not set (a FIFO restart, the end of the
refill that follows it, a write in the first ring cycle after a reset) lie
in a stretch without valid receive samples that starts two blocks before
the event can act and ends one block after it can have acted, so that no
gradient meets it and every update before it has been applied. The
generator runs the model for both FIFO latencies, for those first writes
reaching clk_core 12, 24 and 72 periods after their packet starts and, with
a tx reset, for FIFO restarts 2, 10 and 20 periods after its release. It
fails unless every run of one latency gives the same compared outputs and
reads, and unless each stretch between FIFO restarts depends only on its
own latency. The lanes adapt with the loop off, so a delay never depends on
the latency.

================= ======= =========================================================================
scenario          periods content
================= ======= =========================================================================
gate_flush        12,288  seven lanes adapting; lane 1 (the last of its column), then lanes 2 and 6
                          (a whole column), then the last four lanes cleared from LANE_CLK_EN by one
                          write each with their active bits left set; lanes 1, 2 and 6 reopened
gate_enable_alone 12,288  lane 2's clock enable cleared alone while lane 6 adapts; LANE_STATE and
                          lane 6's set read exactly; lane 2 reopened and its kept set read
                          during its refill
gate_history_gap  12,288  lane 3 stopped in order and lane 0 by its clock enable alone, restarted
                          after 1,931 and 700 samples
gate_reset_core   10,240  rst_core_n for 32 periods from 6,144 with lanes 2, 5 and 6 closed, then
                          LANE_CLK_EN written in the first ring cycle after the release
gate_reset_tx     10,240  rst_tx_n for 16 periods with lanes 1, 5 and 6 closed, lane 6 reopened in
                          the first ring cycle after the release
gate_reset_ring   10,240  rst_ring_n for 16 periods with lanes 3, 5 and 7 closed, lane 5 reopened
                          in the ring node's first cycle out of reset
gate_sweep        16,384  LANE_ACTIVE set and no lane opened; the bench opens lanes itself
gate_queue        6,144   every lane adapting, then all closed in period 4,124 by one write of kind
                          0x05, so that their block powers are taken as the gates close
gate_frozen_power 8,192   lanes 1 and 5 adapting; lane 1 closed, then lane 5 in period 4,124, so
                          that its last clock edge raises ``power_valid``; lane 5 reopened in period
                          4,624 and closed again
gate_reenable     8,192   lane 2 adapting alone; its clock enable cleared in period 4,080 and set
                          again in period 4,208, LANE_STATE read, and the lane closed again
================= ======= =========================================================================

Their files differ from the other scenarios' in three ways. The receive
samples and the expected outputs are in one file, a read of kind 0x02 takes
its expected value from a file of its own, and the events file adds two
kinds.

===================== ==========================================================================================
file                  one line
===================== ==========================================================================================
``NAME.stream.hex``   ``{flags[3:0], rx_i, rx_q, cancel_i and cancel_q at F, cancel_i and cancel_q at F + 1}``,
                      12 bits each, for one period; flag bit 0 is ``rx_valid``, and bit 1 marks an output that
                      must come and is compared, so a sample with bit 0 alone must be dropped
``NAME.reads.hex``    ``{value at F[31:0], value at F + 1[31:0]}`` for each read of kind 0x02, in event order
``NAME.events.hex``   as above, with kinds 0x04 and 0x06
``NAME.refcheck.hex`` as above
===================== ==========================================================================================

====== ================================================================================
kind   meaning
====== ================================================================================
0x04   ring write of data to register b at hop a, started in the first clk_ring cycle
       after the reset event before it, or for a ring reset in the top level's node's
       first cycle out of reset, status 0x01
0x05   ring write of data to register b at hop a, as 0x01 with its access one clk_core
       cycle later
0x06   ring read of register b at hop a, expecting status 0x02 (refused)
====== ================================================================================
