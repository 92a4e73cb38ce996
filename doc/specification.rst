Tusker-PCC specification
========================

Tusker-PCC cancels the hub's own echo in the composite received from the
transponder. Each of eight carriers has a lane that reads the carrier's
reference history at a tracked integer delay, filters it with an adaptive
complex FIR and two third-order intermodulation (IM3) taps, and sends a
replica to the top level. The top level sums the replicas, subtracts the sum
from the receive stream, and broadcasts the residual to every lane as the
shared error. The design is the top level ``tusker_pcc`` holding eight copies
of the hardened partition ``pcc_lane`` and eight 256x128 history SRAMs, in
ASAP7 at 1.10 GHz.

This document is the reference for the RTL, the reference model and the
testbench. What each port and register shows, and the outcome where two
requests meet, is given in Tusker-PCC interface. It describes release 1.3,
whose function is that of release 1.1, and Releases gives what differs
between the releases.

Clocks, resets and modes
------------------------

======== ========= ================================= ====================================
clock    period    source                            contents
======== ========= ================================= ====================================
clk_core 909 ps    port at the southwest corner      signal processing, history, lanes
clk_tx   1818 ps   port on the north edge, with bus  reference input registers, FIFO write
clk_ring 5 ns      port on the west edge, with ring  ring nodes (clk_ring halves)
======== ========= ================================= ====================================

clk_tx and clk_core share a reference at an exact 1:2 ratio with unknown
phase, and clk_ring is unrelated, so every crossing is treated as
asynchronous.

Port budgets count from the mean clock arrival at the port registers, with
one exception. The converter's flops run in step with this block's, so the
clk_core budgets leave out the insertion delay, and the 595 ps insertion
limit keeps the two in step. clk_tx arrives with the reference bus, so in
the ``func`` mode the bus budget counts from the clk_tx pin, and the bus's
193 inputs need hold delay of about the insertion delay of its capture
registers (``ref_data_q`` and ``ref_valid_q`` of the FIFO) at the fast
corner. In the ``shift`` mode the tester drives every port on its own 10 ns
cycle, and every budget, that of the reference bus included, counts from
the mean arrival.

The clk_tx domain is kept compact to keep that insertion short. Every
clk_tx register is placed in one region where the bus enters the spine,
below the north-edge pins: the capture registers, the FIFO's eight entries,
its binary and Gray write pointers, the reset delay of its write side, the
synchronizer of the core reset into clk_tx, and the synchronizer of
``rst_tx_n``, whose input is an asynchronous net from its pin. clk_tx has
its own short tree from its pin, which is not balanced against clk_core,
because the two clocks meet only in the FIFO. The FIFO's read side, in
clk_core, carries each entry along the spine to the history input
registers. The hold delay then covers the short tree and the capture
registers' hold time, and is held to at most 557 cells. Releases 1.0 and
1.1 clocked the capture registers at the end of a clk_tx tree that spanned
the spine, and needed 2,227 (Closure figures, Hold padding of the reference
bus).

The resets ``rst_core_n``, ``rst_tx_n`` and ``rst_ring_n`` are asynchronous
and active low. Each is synchronized at the top level (asynchronous
assertion, synchronous release). Every other register uses the synchronous,
active-high reset of its own domain. The assertion therefore reaches those
registers' reset logic unclocked, and a register may take any value in the
cycle in which the pin falls. It is held in reset from the next edge on, so
the minimum lengths below leave every register at its reset value. The core and ring resets reach the lanes
as registered synchronous resets (``rst_core``, ``rst_ring``) through the
same number of stages, so all lanes leave reset in the same cycle.

============== ==================
reset          minimum length
============== ==================
``rst_core_n`` 16 clk_core cycles
``rst_tx_n``   8 clk_tx cycles
``rst_ring_n`` 4 clk_ring cycles
============== ==================

Modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en``
are 1, every clock runs at 10 ns, every clock gate is held open through its
test-enable pin, and the chains shift. Chains stay inside one clock domain.

Sample timing
-------------

One complex sample enters and leaves every two clk_core cycles. A sample
period is two cycles, and ``sample_strobe`` marks its first cycle.

After a core reset the sample phase is free until the first ``rx_valid``.
The receive input register that captures that sample defines phase 0, and
the sample strobe then runs freely at that phase. A later ``rx_valid`` in
the other phase is dropped and sets the sticky status bit
``rx_phase_error``, which only a core reset clears. A sample period without
``rx_valid`` is carried through as an empty sample. Its cancelled output has
``cancel_valid`` low and its error is not used for adaptation.

An accepted receive sample is overloaded when its I or its Q is -2048 or
+2047, the codes at which the converter clips. Part of its error is the
clipping, which no replica can model, so the error of an overloaded sample
is not used for adaptation either, in the same way as an empty sample's. Its
cancelled output and ``cancel_valid`` are formed as for any other accepted
sample. Each overloaded sample sets the sticky status bit ``rx_overload``,
which a ring write of 1 or a core reset clears. An empty sample and a
sample dropped in the other phase are never overloaded, whatever their
codes. Overloaded samples are a change of release 1.1, and release 1.0
adapts on them.

The FIFO is read from a free-running phase as soon as its start fill is
reached, so that it never overflows, and the read phase follows the sample
strobe once the phase is locked. Lane activity starts only once the phase
is locked.

Sample indices
--------------

Every stream is indexed by sample period. Receive sample ``n`` is the one
held in the receive input register in period ``n``. Reference sample ``n``
of a carrier is the FIFO entry read in the same period. An echo with a delay
of ``d`` samples in these terms is cancelled by a lane delay of ``d``. The
FIFO adds a fixed latency ``F`` from the reference port to the FIFO read,
which is F or F + 1 sample periods depending on the phase of clk_tx, so a
delay measured from the reference port is ``d + F``.

Arithmetic
----------

Formats
~~~~~~~

All values are two's complement unless stated. ``sat_w(v)`` clamps ``v`` to
``w`` signed bits. ``>>>`` is an arithmetic shift right (floor).

================= ====== ======================= ==================================
value             bits   format                  note
================= ====== ======================= ==================================
x (I and Q)       12     Q0.11                   reference sample
rx (I and Q)      12     Q0.11                   receive sample
coefficient c     18     Q1.16                   FIR and IM3 taps
replica y         18     Q2.15                   one lane, each of I and Q
replica sum       21     Q5.15                   eight lanes
error e           14     Q2.11                   shared error, saturating
cancelled output  12     Q0.11                   saturating
block power P     24     unsigned, Q2.22         mean of abs(x)^2 over the block
step s            16     unsigned, scale 2^-10   mu / (P + delta)
mu                16     unsigned, Q0.16         register
delta             24     unsigned, Q2.22         register, regularization
gradient g        32     Q9.22                   accumulated, never saturates
================= ====== ======================= ==================================

Replica and error
~~~~~~~~~~~~~~~~~

IM3 basis, for each reference sample x::

    p   = (x_i*x_i + x_q*x_q) >> 11              13 bits unsigned
    u_i = sat_12((x_i * p) >>> 11)
    u_q = sat_12((x_q * p) >>> 11)

Replica of one lane for receive sample n, with T = ``TAPS`` FIR taps and the
two IM3 taps at tap positions 1 and 2::

    acc = sum_{t=0..T-1} c[t] * x[n-d-t]  +  sum_{m=0,1} c_im[m] * u[n-d-1-m]   (complex, full width)
    y   = sat_18(acc >>> 12)

Receive path, with the sum over lanes whose effective active bit is set::

    full   = ((rx << 4) - sum_lanes y + 8) >>> 4
    cancel = sat_12(full)
    e      = sat_14(full)

Block update
~~~~~~~~~~~~

Blocks are 32 samples. Block boundaries are the sample indices ``n`` with
``n = n0 (mod 32)``, where ``n0`` is fixed when the sample phase locks.

The gradient of block b is taken over the samples n of the block for which
the error is valid, that is, the lane is active and the receive sample was
valid and not overloaded. The power is taken over every sample of the
block::

    g[t]     = sum e[n] * conj(x[n-d-t])                         t = 0..T-1
    g_im[m]  = sum e[n] * conj(u[n-d-1-m])                       m = 0, 1
    P        = (sum over all n of the block of x_i[n-d]^2 + x_q[n-d]^2) >> 5

The step is computed at the top level from the same block's power::

    s = min(65535, floor(mu * 2^16 / (P + delta)))               (65535 when P + delta = 0)

Every tap is updated with its real and imaginary parts taken separately::

    c_new = sat_18(c + ((s * g) >>> 21))

Let c(k) be the set that forms the replicas of block k. The update computed
from block b's gradient is added to c(b+1), and the result is c(b+2). A set
therefore changes only at a block boundary, and each block's gradient is
applied exactly once.

The lane's ``adapt_en`` bit is sampled at each block boundary. Block b
adapts (its gradient is accumulated and later applied) when ``adapt_en`` was
1 at the start of block b and the lane was effectively active for the whole
block. A change of ``active`` within 3 lane periods of a block's first or
last sample may count either way. An update in progress always completes.
The first partial block after adaptation or activation starts is not
applied.

Delay loop
~~~~~~~~~~

At each block boundary k, before the set c(k) is loaded, the loop compares
the L1 magnitudes of the first and last FIR taps of that set::

    early = abs(c_i[0])   + abs(c_q[0])
    late  = abs(c_i[T-1]) + abs(c_q[T-1])
    vote  = -1 if early > late + threshold, +1 if late > early + threshold, else 0

A run of ``hold`` equal, non-zero votes in consecutive boundaries steps the
delay by the vote, at that boundary, and clears the run. A zero vote clears
the run, and a vote of the other sign starts a new run of one. A vote is
taken only while ``loop_en`` is 1 and the lane is effectively active, and
the run is cleared when either is 0 and by a ring write of the delay. A step
that would leave [D_MIN, D_MAX] is refused, and the refusal clears the run.

A refused step sets the limit bit of that side (LANE_STATUS bit 0 for
D_MIN, bit 1 for D_MAX). It stays set while every vote is toward that side,
and is cleared by a zero vote or a vote of the other sign, by ``loop_en`` or
the effective active bit at 0, and by every DELAY write when it is applied.

The loop does not look at ``adapt_en``, so software sets ``loop_en`` only
together with ``adapt_en``, because a frozen set whose edge taps differ
would otherwise be stepped again and again.

A step at boundary k is applied to the set being loaded, in the same cycle
as the swap. For a step of +1 (longer delay) every tap moves down one
position, c'[t] = c[t+1], and the last tap is zeroed. For -1, c'[t] = c[t-1]
and tap 0 is zeroed. The two IM3 taps shift in the same way.

The gradient of block k-1 completes after boundary k. It was taken against
the unshifted taps, so it is discarded when a step is taken at boundary k,
and c(k+1) = c(k). Without this rule it would be added to the shifted set,
one tap off.

A value written to the lane's delay register over the ring is clamped to
[D_MIN, D_MAX] and applied at the first block boundary k that follows its
arrival in clk_core by at least two cycles. At that boundary
the coefficient set is cleared, and the gradients of blocks k-1 and k are
discarded. A ring write wins over a loop step at the same boundary. The
lane's window refills at the new delay while the first samples of block k
enter the lane, so the power P of block k is not defined. Only the step of
block k uses it, and that step meets a discarded gradient.

Lane activation
~~~~~~~~~~~~~~~

A lane's effective active bit is its active register bit, its open gate and
its refilled history, all together. A lane's history counts as refilled
once 1,291 reference samples have been written into it since its gate
opened or the reference FIFO restarted. That is D_MAX + 8 - 1, the oldest
sample that the first adapted block can read at the longest delay and the
longest window, so that block reads only samples written since the refill
started. Each time a gate opens, the effective active bit therefore stays
0 for at least 1,291 samples.

While the effective active bit is 0 the lane's replica is masked to zero at
the summer, the lane receives no valid error, and its update state
(gradient accumulators, pending set, step wait) is cleared. A gate that
closes during a coefficient update therefore leaves nothing behind. When the
bit rises the coefficients are cleared, so they restart from zero, and
adaptation starts at the next block boundary.

Lane port timing
----------------

The lane's ports are registered at the lane's edge, and the top level drives
and samples them from its own registers. All lanes run in lockstep. A lane
period is two cycles, beginning with a cycle in which ``sample_strobe`` is 1
at the lane's port. The relations below hold at the lane's ports and define
the indices used above.

====================== ==================================================================
signal                 relation
====================== ==================================================================
hist_wr_pos            in lane period m, the position of reference sample m:
                       ``{word[7:0], slot[2:0]}`` with word 0..255 and slot 0..4, so that
                       the position is 5 * word + slot = m mod 1280
block_strobe           high with sample_strobe in lane period m when m is the first
                       sample of a block
hist_rd_en/addr        driven only in the second cycle of a lane period
hist_rd_data           returned in the first cycle of the next lane period; a word is
                       complete and readable in lane period m when its last sample
                       (slot 4) has an index of m - R_READ or less, R_READ = 3
replica_i/q            in lane period m, the replica y[m + A_REPLICA], A_REPLICA = 3
err_i/q, err_valid     in lane period m, the error e[m - B_ERROR], B_ERROR = 2
power, power_valid     one-cycle pulse with block b's power, no later than 4 lane periods
                       after the last sample of block b has entered tap 0
step, step_valid       one-cycle pulse with block b's step, no later than 24 lane periods
                       after that block's power_valid
active                 effective active bit, as above (clk_core)
ring_allow             1 while the top level allows ring accesses to this lane (clk_core)
ring_quiet             1 while no ring access is allowed or outstanding (clk_ring)
====================== ==================================================================

D_MIN and D_MAX are derived from the pipeline. D_MIN is set by the newest sample that a replica needs, whose word must be
complete when the lane reads it. D_MAX is set by the oldest, whose word must
not yet have been overwritten.

The newest sample of replica y[n], x[n - d], enters tap 0 in lane period
n - 6. Its word is fetched ahead of that, the next word at slot 3 or 4 of
the word in use, and with the read rule of R_READ every fetched word is
complete from a delay of D_MIN = 17. Because every sample is read into the
lane before it reaches tap 0, the oldest sample of a window can lie beyond
the 1,280 samples of the history. Every word is read before any of its
positions is given to a new sample up to a delay of D_MAX = 1,284. D_MIN
and D_MAX do not depend on ``TAPS``. The history's refill of 1,291 samples
(Lane activation) covers the window at D_MAX for every accepted ``TAPS``.

The lane's period state is registered on its gated clock, so the top level
stops a lane's clock only for an even number of clk_core cycles, whole lane
periods. The lane gate reopens only after an even number of cycles closed,
and every relation above then holds from the lane's first edge after it
reopens.

Ring
----

The register ring is a daisy chain on clk_ring. ``ring_in`` enters the top
level's node (hop 0), passes lanes 0, 1, 2, 3 (hops 1 to 4) and lanes 7, 6,
5, 4 (hops 5 to 8), returns to the top level and leaves on ``ring_out``. A
packet is seven consecutive bytes with ``valid`` high:

==== ==================================================================
byte contents
==== ==================================================================
0    bit 7 write (1) or read (0), bits 6 to 4 zero, bits 3 to 0 hop count
1    register address
2..5 data, most significant byte first (write data, or read data on return)
6    status: 0x00 sent, 0x01 accepted, 0x02 refused, 0x03 no such register
==== ==================================================================

A node that receives a packet with a hop count of 0 handles it. Every other
node passes each byte on with the hop count decremented, the top level's
node after one clk_ring cycle and a lane after two, because a lane registers
its ring input at its edge. The node that handles a packet holds it,
completes the access in clk_core, and then sends all seven bytes on with
the status and, for a read, the read data. Every one of these steps takes a
fixed number of cycles of its clock, so the cycle in which a packet returns
follows from the edges of clk_ring and clk_core (Tusker-PCC interface, Ring,
Timing). A refused or unknown access leaves the data bytes as
they arrived. A write to a read-only register is accepted (0x01) and
changes nothing. A valid gap inside a packet makes the node that would have
handled it discard it, and the other nodes pass the pieces on.

Only one packet may be on the ring at a time. The host sends the next
packet only after the previous one has returned on ``ring_out``. A packet that
returns with status 0x00 reached no node.

A lane refuses an access while ``ring_allow`` is 0 or while its core reset
is active. To close a lane gate, the top level withdraws ``ring_allow``,
waits until the lane's ``ring_quiet`` (synchronized) is 1, and only then
stops the clock. An access already acknowledged by the lane's clk_core half
therefore always completes, and one that arrives later is refused in the
clk_ring domain. A reset of clk_ring alone aborts the packet in flight and
changes nothing else. Whether a write in flight at that moment takes effect
is not defined, and its status never returns.

Registers
---------

The authoritative copy of every register is in clk_core. Top level, hop 0:

======= ============ ==== ====================================================
address name         type contents
======= ============ ==== ====================================================
0x00    ID           RO   0x5043_4302 (0x5043_4301 in release 1.0)
0x01    LANE_CLK_EN  RW   [7:0] clock enable of each lane, reset 0
0x02    LANE_ACTIVE  RW   [7:0] active bit of each lane, reset 0
0x03    LANE_STATE   RO   [7:0] gate open, [15:8] history refilled, [23:16] effective active
0x04    MU           RW   [15:0] NLMS step numerator, reset 0x0800
0x05    DELTA        RW   [23:0] regularization, reset 0x000400
0x06    TOP_STATUS   RO,  [0] rx_phase_error (sticky), [1] FIFO running, [2] FIFO error (sticky),
                     W1C  [3] rx_overload (sticky, write 1 to clear, release 1.1)
0x07    SCRATCH      RW   [31:0], reset 0
======= ============ ==== ====================================================

Lane, hops 1 to 8:

========== ============ ==== ================================================
address    name         type contents
========== ============ ==== ================================================
0x00       CTRL         RW   [0] adapt_en, [1] loop_en, reset 0
0x01       DELAY        RW   [10:0] write: requested delay, applied at the next block boundary;
                             read: the delay in use; reset D_MIN
0x02       LOOP_CFG     RW   [15:0] threshold, [19:16] hold (0 is taken as 1), reset 0x4_0200
0x03       LANE_STATUS  RO   [0] held at D_MIN, [1] held at D_MAX, [2] adapting
0x04       POWER        RO   [23:0] power of the last block
0x10+2t    COEF_I(t)    RO   tap t real part, sign-extended, t = 0..TAPS-1
0x11+2t    COEF_Q(t)    RO   tap t imaginary part
0x20, 0x21 IM3_0 I, Q   RO   IM3 tap 0
0x22, 0x23 IM3_1 I, Q   RO   IM3 tap 1
========== ============ ==== ================================================

Lane enable sequence
--------------------

Software opens a lane in three steps. It sets the lane's bit in LANE_CLK_EN,
configures the lane (CTRL, DELAY, LOOP_CFG), and then sets its bit in
LANE_ACTIVE. The clock enable opens the lane gate and starts writing that
carrier's history. The history is refilled 1,291 samples later, and only
then does the active bit take effect. To stop a lane, software clears its
LANE_ACTIVE bit and then its LANE_CLK_EN bit. Clearing LANE_CLK_EN alone
also drops the effective active bit at once.

Clock gates at the top
----------------------

The top level also gates the clocks of its own registers that serve only
open lanes, and those of the history SRAMs, so that with every lane gate
closed these receive no clock edge. Each of these gates is a
``pcc_clock_gate`` like the lane gates. Its enable is a register on the
ungated clk_core, loaded with 1 in every cycle of a core reset, so every
gate is open during the reset, and ``test_mode`` holds every gate open in
the ``shift`` mode through its test-enable pin. The SRAM gates are the
exception: their enable is the SRAM's chip enable itself, or the core
reset.

The enables of the summer, the broadcast and the normalizer follow the
request register of each lane gate, which loads the gate's enable register
(the gate-open bit of LANE_STATE) one cycle later. An enable register
loaded from a request therefore changes in the same cycle as the lane
gate's own enable. When a lane's LANE_CLK_EN bit is cleared, its history
enable and its effective active bit fall in the next cycle, the active bit
at the lane's port one or two cycles later, and its gate enable no earlier
than 11 cycles after the bit, once the lane's ``ring_quiet`` is seen
(Ring). Cycles in the table count from the fall of the named enable.

.. list-table::
   :header-rows: 1
   :widths: 24 28 28 20

   * - gate
     - registers behind it
     - enable register loaded from
     - enable falls
   * - ``u_hist_N.u_packer_gate``, one a history
     - every register of history N: input, slots, word, pending write,
       refill count
     - the lane's history enable or its next value
     - 1 cycle after the history enable
   * - ``u_hist_N.u_ram_gate``, one a history
     - the clock pin of SRAM N
     - none: the enable is the chip enable, or the core reset
     - in the cycle in which the chip enable falls
   * - ``u_summer.gen_lane[l].u_capture_gate``, one a lane
     - lane l's input stage
     - lane l's request, with a hold of 1 cycle
     - 1 cycle after lane l's gate enable
   * - ``u_summer.gen_column[c].u_column_gate``, one a column
     - the adder of lanes c and c + 4
     - either lane's request, with a hold of 2 cycles
     - 2 cycles after the later of the two gate enables
   * - ``u_summer.u_spine_gate``
     - the pair, near and west stages, the total and the sum
     - any lane's request, with a hold of 7 cycles
     - 7 cycles after the last gate enable
   * - ``u_bcast.gen_column[c].u_column_gate``, one a column
     - the column's error stage
     - either lane's request
     - in the cycle of the later of the two gate enables
   * - ``u_step.u_step_gate``
     - every register of the step normalizer
     - any lane's request, or any valid bit of the power capture and the
       normalizer, with a hold of 16 cycles
     - 16 cycles after the last gate enable, and 17 cycles after the last
       valid bit, whichever is later

The receive path, the west-end error register, the timing unit, the ring
node, the reset stages, the lane gates, the power capture and the active,
error-valid and step registers at the lane ports stay on the ungated clock.
The west-end error register stays with the receive path, which keeps
running in idle for the cancelled output. The gates of the FIFO's entries, in clk_tx, are
those of release 1.0.

A stage of the summer keeps its clock for its depth below the mask plus one
cycle after the last of its lanes' gates has closed: 1 cycle for a lane's
input stage, 2 for a column adder and 7 for the spine stages, whose last
stage, the sum, lies six stages below the mask. The masked zeros of a
closing lane therefore reach every stage before its clock stops, and a
closed column, or the whole summer with every lane closed, holds a sum of
zero as in release 1.1. The mask, the lane's active bit at its port, falls
at least 8 cycles before the lane's gate enable. During a core reset the
mask is 0 and every gate is open, so the sum is zero within 8 cycles of the
reset's first edge, well inside its minimum length.

The broadcast's column stages take the west-end error register directly,
so their gates follow the OR of their two lanes' gate enables exactly, as
the data enables of release 1.1 did, and the error keeps its 3 cycles.

The packer's gate opens in the cycle in which the history enable rises, so
the first sample after the lane opens is taken. It closes one cycle after
the history enable falls, so its last edge clears the pending write and
the refill count. A closed lane's history therefore reads as not refilled,
and the refill rule (Arithmetic, Lane activation) holds as in release 1.1.
A lane whose LANE_CLK_EN bit is cleared while its LANE_ACTIVE bit stays set
releases no replica, because its effective active bit falls with the
history enable. The history keeps no write pointer of its own. Every sample
brings its position from the timing unit (``hist_wr_pos``), so a history
stopped for any number of samples resumes at the shared position.

Each SRAM is clocked only in the cycles in which its chip enable is
asserted, which are the cycle of a packed write and the cycle of the lane's
read, and while a core reset is asserted. Its pins see the same edge at
every access as in release 1.1, so the read data and its timing do not
change. Between accesses the SRAM keeps the output of its last access on
``hist_rd_data``, where the free-running clock of release 1.1 left it
undefined. The lane takes read data only in the first cycle after a read
(Lane port timing).

The step normalizer's hold lets every queued power and every step in
flight complete, so no step is cut short, and every valid bit is 0 when
its clock stops, so the normalizer restarts empty. A step completed for a
lane whose gate has closed is dropped at the broadcast, as in release 1.1.

A closed lane gate freezes the lane's output registers at whatever they
held, so every lane output that feeds an enable at the top is qualified
with a registered enable of that lane. ``hist_rd_en`` enters the SRAM's
chip enable only together with the history enable, which falls at least 10
cycles before the lane's gate enable and rises with the lane's first clock
edge after the gate opens. ``power_valid`` enters the power capture only
together with the lane's gate enable, so a frozen ``power_valid`` never
reaches the normalizer while the gate is closed. Note that the gate enable
rises one cycle before the lane's first clock edge, so a ``power_valid``
frozen at 1 passes once, with the lane's last block power, when the gate
reopens. Its step reaches the lane while the lane's history refills and is
discarded with the lane's cleared update state (Arithmetic, Lane
activation), as in release 1.1.

A gate that is closed when a core reset is asserted opens for the reset's
second edge, so the registers behind it are held in reset from that edge
on, one edge after the ungated registers. When the reset ends, every lane
gate closes as if its enable had just fallen, and the top's gates close
after it by the counts of the table.

Resets of one domain
--------------------

===================== =====================================================================
reset                 outcome
===================== =====================================================================
rst_core_n alone      Every clk_core register returns to reset, so the lanes are disabled
                      and the sample phase is free until the next rx_valid. The reference
                      FIFO restarts as a unit, and a ring access in flight to any node is
                      refused. While the reset is active, every functional clock gate is
                      open.
rst_tx_n alone        The reference FIFO restarts as a unit and every history is
                      rewritten. Replicas are masked and adaptation held until each
                      history is refilled, after which the coefficients restart from
                      zero. Registers keep their values.
rst_ring_n alone      The packet in flight is aborted. Every register keeps its value and
                      every lane keeps running.
===================== =====================================================================

The FIFO resets as a unit. Each side's reset is synchronized into the other
side, and both pointers are released together. Reading starts one cycle
after the write pointer, seen through its synchronizer, shows 2 entries,
and then takes one entry every sample period (Power, latency and storage).
An
entry written without ``ref_valid`` reaches the history as zero samples, so
the history position never slips.
A sample period without a FIFO read, as while the FIFO restarts, writes
zero samples too.

Scan
----

Each level has its own chains per clock domain, at most 1,000 flops a chain.
The lane has 48 clk_core chains (``scan_in[47:0]``) and one clk_ring chain
(``scan_in[48]``). The top level has ``scan_in[50:0]``. Bits 47 to 0 are
clk_core chains that pass through the lanes in ring order (lanes 0, 1, 2, 3,
7, 6, 5, 4), bit 48 is the clk_ring chain through the lanes in the same
order, and bits 50 and 49 are the clk_tx chains.
In the RTL the chains are wired through the lanes and the scan outputs of
the lane are tied low. Flops are stitched after placement. Outside the
shift mode each scan output carries the last flop of its chain, whose value
is undefined (a datapath flop without reset may hold any value), so the
chip must ignore ``scan_out`` unless ``test_mode`` and ``scan_en`` are 1.

Sizes and margins
-----------------

The plan's first estimates are kept beside the figures of the frozen RTL
(commit 5df060d), from its synthesis and the floorplans of both levels,
which replace them. The outline below is frozen with the RTL. These are
the figures of release 1.0. Release 1.1 adds its logic to the routed top
by an ECO, and release 1.2 adds the top's clock gates and places and routes
the top again. Neither changes an outline, lane, budget or margin below.
Release 1.3 adds spare cells at both levels. They count in the
utilization, and the top's west end grows for them (Spare cells), while
the outlines and every other figure below stay.

Area and outline
~~~~~~~~~~~~~~~~

=========================== ================ ================= ================================
quantity                    first estimate   frozen RTL        derivation
=========================== ================ ================= ================================
lane instances              28,000           34,598 placed     ``TAPS`` = 4, the least accepted
lane cell area              3,970 um2        4,974 um2         after the scan swap
lane core                   6,840 um2        8,622 um2         cell area at 57.7% utilization
lane outline                89 x 77 um       101.95 x 88.56 um core plus a 1.08 um margin, on
                                                               the top's 0.432 um and 4-row grid
history SRAM                84 x 16.72 um    84 x 16.72 um     turned so its pins face the spine
top's own instances         16,000           18,890            synthesis
top cell area               2,900 um2        3,479 um2         after the scan swap
top placeable area          5,580 um2        6,700 um2         cell area at 51.9% utilization
outline                     411 x 205 um     460.08 x 230.04   105,837 um2, ratio 2.0
                                             um
=========================== ================ ================= ================================

The outline is found by placing the blocks, not by adding areas. North to
south it holds two lane rows, two SRAM rows with their halos and the gaps
beside them, and the spine of 40 rows (10.8 um), in 852 rows of 0.27 um.
East to west it holds the west end, four lane columns with 4.32 um
channels, well inside the 12 um limit, and one more 4.32 um channel at the
east edge for the ring's hop from lane 3 to lane 7. It is twice the
height. The
SRAMs sit along the 102 um side of their own lanes.

The top places cells only in the spine, the west end and the west strip,
and its utilization is its own cells over those regions. The spine gives
about 4,000 um2, so the west end (32.83 um wide) and the west strip make up
the rest of the 6,700 um2 that holds the top at 52%. The rest of the top's
area carries placement blockages and is left to routing and trunk
repeaters. Floorplan gives the derivation step by step.

Clock insertion
~~~~~~~~~~~~~~~

=============================== ========= =========== =======================
quantity                        budget    limit       margin
=============================== ========= =========== =======================
trunk to the lane gates         260 ps
lane gate                       40 ps
lane tree                       200 ps
clk_core insertion              500 ps    595 ps      95 ps
clk_core skew                   60 ps     100 ps      40 ps
lane-gate arrival spread                  30 ps
=============================== ========= =========== =======================

The trunk runs about 441 um from the southwest corner to the column taps. At
repeater spacings of 120 to 160 um (three or four stages) it costs about 0.4
ps/um, 176 ps, and the splits and tap drivers take the rest of its 260 ps.
At 80 um spacing the same route would cost about 300 ps.

Each lane gate receives its clock about 240 ps (gate and lane tree) before
the leaf flop that launches its enable. The enable path therefore has about
909 - 240 - 27 = 642 ps, less the flop's clock-to-output and the gate's
setup, and it holds only because the launching flop sits beside the gate
and is fed a cycle earlier from the lane-enable register.

Power, latency and storage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is shared as 2.2% at the top and
0.8% in a lane, because the lane's grid is fed from the top's and the two
drops add. Each SRAM is counted at 2 mW.

The receive path is the input register, the subtraction and saturation, and
the output register, inside the 5-cycle bound. The error reaches a lane's
update engine in exactly the 3 cycles allowed: the west-end error register,
the column stage in the spine and the lane's input register. No stage can
be added, so each column stage is fed straight from the west-end register.
The overload term of release 1.1 is decoded from the receive input
registers in the cycle in which the sample is accepted and clears the
error's valid bit in that cycle, so the error keeps its 3 cycles.

The history holds 256 words of five 24-bit samples, 1,280 samples, in 120 of
the 128 bits. Each SRAM port takes one packed write and one lane read every
five sample periods, in different cycles of the period, so they never meet.

The reference FIFO is written and read at one entry per sample period,
because the clocks are locked at 1:2, and its reads are not qualified by the
write pointer once reading has started. The start rule (Resets of one
domain) puts every read 7 to 9 clk_core cycles (3.5 to 4.5 sample periods)
after its entry was written, and as long before the entry is written again,
at every phase of clk_tx. A slip of up to 3 sample periods either way
therefore loses no entry and sets no error, and still leaves at least one
clk_core cycle (909 ps) between the read and each write of the entry. Each word
carries the lap of the write pointer, so a read of an entry not yet written
or already written again sets the FIFO error bit. The writer also sets it
once it runs 12 entries ahead of the read pointer as synchronized into
clk_tx, which catches an overflow of any length while clk_core is stopped.
A slip of 4 sample periods loses an entry at some phases of clk_tx and sets
the error bit wherever it does.

The step normalizer serves one lane per cycle, so the eight steps of a block
take 8 of its 64 cycles. A radix-2 divider time-shared over the lanes would
need 128.

Scan chains
~~~~~~~~~~~

A clk_core chain of the top passes through its own flops and the matching
chain of all eight lanes. With 48 chains and 1,000 flops a chain, the eight
lanes together can hold at most 48,000 clk_core flops less the top's own,
so a lane can hold at most 6,000 clk_core flops, less one eighth of the
top's own. The two clk_tx chains hold the FIFO storage (8 entries of 193 bits,
1,544 flops), the 193 reference input registers and the pointers, about
1,750 flops or 875 a chain. The one clk_ring chain passes the ring halves of
all nine nodes, about 80 flops each.

At four taps a lane holds about 5,100 clk_core flops, about 107 on each of
its 48 chains, and the top's own logic about 4,400, about 92 a chain. A
clk_core chain therefore holds about 8 x 107 + 92 = 948 flops, under the
bound of 1,000. The margin of about 50 flops a chain leaves room for little
more pipelining in the lane before the chain count has to grow again.

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a fix found late
can be made in the metal layers alone. The spares stand in groups of one
fixed mix. A flow stage of their own places them after global placement
and before detailed placement, from a written plan (``flow/spares``) that
finds the sites by query of the level's rows and regions. The floorplan
check holds each level to the plan.

Group
~~~~~

The mix is taken from the cones that the change of release 1.1 added to the
top, 34 gates and one flop after synthesis, at their drive strengths.

================= ================================================ =====
kind              masters, cells of each                           cells
================= ================================================ =====
AND               AND3x1 1, AND4x1 2, AND5x1 4                     7
OR                OR3x1 2, OR4x1 4 (one of them LVT), OR5x1 4      10
AND-OR, OR-AND    AO32x1 2, OA211x2 2, OA222x2 1, OA332x1 6,       13
                  OAI22x1 2
inverting         INVx1 3, NAND2x1 1                               4
flop              DFFHQNx1 1                                       1
================= ================================================ =====

A group holds 17 cells, all RVT, in 2.158 um2.

========== ================ ========= =============================================
member     master           area, um2 use
========== ================ ========= =============================================
tie_high   TIEHIx1          0.0437    ties the group's inputs high
tie_low    TIELOx1          0.0437    ties the group's inputs low
inv_a      INVx1            0.0437    inversion, and the select of the multiplexer
inv_b      INVx1            0.0437    inversion
nand2      NAND2x1          0.0875    two-input terms
nor2       NOR2x1           0.0875    two-input terms
nand3      NAND3x1          0.1604    wide AND and OR terms in two levels
nor3       NOR3x1           0.1604    wide AND and OR terms in two levels
ao32       AO32x1           0.1166    AND-OR term, as in the 1.1 cones
oa211      OA211x2          0.1166    OR-AND term, as in the 1.1 cones
mux        AO22x1           0.1312    two-input multiplexer, with an inverter on
                                      the select, for data enables and hold muxes
xor2       XOR2xp5          0.1312    compares for data enables
xnor2      XNOR2xp5         0.1312    compares for data enables
buf        BUFx2            0.0729    a longer net
hold       HB1xp67          0.0583    hold delay
flop_a     SDFHx1           0.3645    register, the design's scan-flop master
flop_b     SDFHx1           0.3645    register, the design's scan-flop master
group                       2.158
========== ================ ========= =============================================

The overload decode of release 1.1 is, for I and for Q, an 11-bit all-ones
and an 11-bit all-zeros detector with a sign select. The 1.1 cones built it
from wide AND and OR gates and OR-AND gates. From spares it is built from
three-input NAND and NOR gates and the AO32 and OA211 gates, which keep it
about as shallow, where two-input gates alone would double its depth. The
gates taken from the cones keep the cones' drive strengths, x1, and x2 for
the OA211. None is an xp33 gate, because the spares of one rebuilt path
come from groups 30 to 60 um apart, and across such a wire a NAND2xp33
takes 126 to 236 ps a stage at the slow corner. The path into the west-end
error register must still close in one cycle, since the error broadcast has
no cycle to spare (Sizes and margins, Power, latency and storage). The kit
has no multiplexer cell, so the group's multiplexer is an AO22x1 with one
of the group's inverters on its select.

The group holds no clock gate. A gate added in metal would put its own
delay, about 100 ps at the slow corner for 20 flops, on every register
behind it, a delay that the tree was never balanced for. On the routed top
of release 1.2, with 544.5 ps of insertion and 88.2 ps of skew, it would
take those registers past the 595 ps insertion limit and the skew to about
190 ps against its 100 ps limit. A later gating change is therefore made
as a data enable, from the multiplexer, the compare gates and the hold
delay cell.

Each group holds two flops, so that the clusters below can be met with few
groups.

Tying and names
~~~~~~~~~~~~~~~

Every input of a spare is tied to its own group's tie cells. The inputs of
the NAND2 and NAND3 gates are tied high, and every other input low, the
flops' clock, D, SE and SI pins among them. Every output is left open. The
spare gates and the two tie nets of each group are set dont_touch, so that
repair and optimization leave them as placed. The spare flops are not,
because a dont_touch flop stops the clock tree builder. A spare flop's
clock pin is tied low, so it is no sink of any tree, and it stays outside
every scan chain. The chain check lists the spare flops by name as left out
for that reason, and the chains of Scan are otherwise unchanged.

================ ======================================= =====================
object           name                                    example
================ ======================================= =====================
spare cell       ``spare_gNN_MEMBER``                    ``spare_g07_nand3``
tie nets         ``spare_gNN_high``, ``spare_gNN_low``   ``spare_g07_low``
================ ======================================= =====================

NN numbers the groups of a level in the order in which they are sited. A
spare flop has no clocked arrival. With its clock pin tied low, timing
lists that pin as an unclocked register pin, and its D, SE and SI pins,
tied to a constant, are not listed. The CI gate on unconstrained endpoints
(check_setup) leaves out exactly the pins of instances that match
``spare_g*``, for that reason, and still fails on any other entry.

Reach and sites
~~~~~~~~~~~~~~~

Every placed cell of a level's own logic lies within the reach of the
centre of a group, by Manhattan distance. The own logic is every standard
cell of the level but the spares, the revision byte's tie pairs and the tap
cells. The centre of a group is the mean of its cells' centres.

===== ====== ============ ============
level reach  sited at     sample step
===== ====== ============ ============
top   30 um  27 um        3 um
lane  25 um  22 um        3 um
===== ====== ============ ============

Groups are sited at the reach less a margin of 3 um for legalization. The
level's rows are sampled every 3 um: one row in each band of 3 um, and
points 3 um apart along it. A region of the database is a zone of its own,
at the top the clk_tx region. A group inside it joins the region's
placement group, so detailed placement keeps it there and a later change of
clk_tx finds its spare flops where Clocks, resets and modes requires every
clk_tx register to stand. The region's samples are covered only by its own
groups, while its groups also serve the cells around it. Every other group
stays outside the region, and the rows that the region leaves free within
2 um above and below it hold no group, because the FIFO's read registers,
the broadcast's step registers, the SRAMs' logic and their hold buffers
fill them (run record Release 1.3, Spares beside the clk_tx region).

The cluster groups are sited first, as below. A greedy cover then adds, one
at a time, the group at the sample that covers the most samples not yet
covered, until every sample is covered. The sites are then moved a few
rounds to the middle of the samples that each serves, and where the budget
leaves samples beyond the reach, a seeded search moves one group at a time
and keeps each move that does not widen the largest distance. Each group's
cells are laid from its site along its row and the row above, and detailed
placement legalizes them.

The lane's rows fill its core. The top has rows only in its placeable
regions, so its groups stand along the spine, on a grid in the west end and
the west strip, and in the clk_tx region. The top places no cells between
the SRAMs, and no group stands there.

A control change adds several registers in one place, such as a 4-bit count
in the delay loop or one register for each lane of a column. A diamond of
25 um radius (1,250 um2) is 14.5% of the lane's core, so groups sited for
reach alone leave only a few spare flops within reach of any one register.
Each unit below therefore has a cluster of spare flops within reach of the
centroid of its registers after global placement.

.. list-table::
   :header-rows: 1
   :widths: 10 30 44 16

   * - level
     - unit
     - registers
     - spare flops within reach
   * - top
     - ring node
     - ``u_ring.*``
     - 8
   * - top
     - west-end receive and error logic
     - ``u_rx.*``, ``u_bcast.west_*``
     - 8
   * - top
     - broadcast stage of column tap k, k = 0 to 3
     - ``u_bcast.gen_column[k].*``
     - 4 each
   * - top
     - ``pcc_step``
     - ``u_step.*``
     - 4
   * - lane
     - ``lane_ring_node``
     - ``u_ring.*``
     - 8
   * - lane
     - delay loop
     - ``u_loop.*``
     - 4
   * - lane
     - NLMS engine's control
     - the ``u_nlms`` registers outside its datapath: ``active_history``,
       ``adapting``, ``apply_last``, ``discard_pending``, ``gate_enable``,
       ``gradient_ready``, ``issue*``, ``pending_valid``, ``start_pipe``,
       ``step_ready``, ``take_pipe``, ``update_valid``, ``updating``
     - 4

A cluster counts the flops of the groups already sited within 22 um (lane)
or 27 um (top) of its centroid. It takes further groups at samples within
that distance, outside the rows beside a region and at least 4 um from any
other group. Each is the sample whose group covers the most samples not
yet covered, or on a tie the one nearest the centroid. The later moves keep
each cluster group within that distance of its centroid.

Budget
~~~~~~

The spares count in the starting utilization, which stays at 58% in the
lane and 52% at the top. Their area is counted apart from the size
estimates of Sizes and margins, because they drive nothing, and their
leakage is inside every power figure. The spare stage takes as many groups
as fit below the level's utilization over its rows, with the own logic
counted from the globally placed database, the revision byte's tie pairs
among it.

In the lane the rules conflict, because the outline is fixed.

=============================== ================================
quantity                        lane
=============================== ================================
core                            99.792 x 86.400 um, 8,622 um2
58% of the core                 5,000.8 um2
own cells at the spare stage    4,970.8 um2, 57.65%
left for spares                 30.0 um2
groups within it                13, 28.1 um2, 26 spare flops
cover of the rows at 22 um      about 18 groups
=============================== ================================

The utilization holds. The cluster groups are sited first, and the cover's
radius then grows from 22 um half a micrometre at a time until the groups
fit the budget, and the sites are refined and searched as above. The spare
stage reports the reach then reached over the row samples as a shortfall
against the 25 um, and the spare check holds every cell of the lane to
that figure. The run record of the layout gives it.

At the top the west end grows north and south of the spine, in pairs of
rows, until the own cells and the spares sit at 52% of the placeable
regions. The spares counted are the cover of the placeable rows at 27 um
plus a reserve of 8 groups for the clusters and the clk_tx zone. The
outline, pins, macro places, trunk and lane-gate sites do not change. With
the cell area of Sizes and margins (3,479 um2) the plan gives:

=============================== ==================== ======================
quantity                        no spares            with spares
=============================== ==================== ======================
west end                        180 rows, 48.60 um   196 rows, 52.92 um
placeable area                  6,700 um2            6,830 um2
spare groups                                         30 (22 for the cover,
                                                     8 reserved), 64.7 um2
utilization of the own cells    51.9%                50.9%
utilization with the spares                          51.9%
=============================== ==================== ======================

The floorplan sizes the west end again from the synthesized top of each
run, and the spare stage takes its budget from that placement.

Before the release run, a scratch metal-only change on a copy of the routed
top of release 1.3 rebuilds the cones of release 1.1 (the overload decode,
the sticky bit and its read-out) from spares alone, feeding the same
registers, and leaves the original cones without loads. It is routed
incrementally and judged by equivalence with the RTL, the frozen base
layers, routing and timing at the slow and fast corners. A shortfall found
there changes this plan before the release run.

Releases
--------

Release 1.0 was signed off on commit 79f16b6 and release 1.1 on commit
bea4d13. Release 1.1 changes the function of the top level only. Release
1.2 changes no function: its function, ports, register map and ID are those
of release 1.1, so the testbench of release 1.1 passes on it unchanged.
Release 1.3 keeps the ports, register map and ID of release 1.1 and changes
four details of the top level's function (table below). Its testbench
takes the new FIFO latency and refill and adds tests for each. The lane's
RTL is that of release 1.0 in every release, and its layout is that of
release 1.0 up to release 1.2.

======= ============= ==========================================================
release ID            change
======= ============= ==========================================================
1.0     0x5043_4301   first release
1.1     0x5043_4302   overloaded receive samples are kept out of adaptation and
                      set ``rx_overload`` (TOP_STATUS bit 3)
1.2     0x5043_4302   clock gates at the top and a compact clk_tx domain, for
                      idle power and the reference bus's hold delay, with the
                      function, ports and register map of release 1.1
1.3     0x5043_4302   spare cells at both levels, and ID[7:0] from tie cells
                      that a metal change can set. The FIFO latency F is 5
                      (6 before), and a slip of up to 3 sample periods either
                      way loses no entry. Every FIFO overflow sets the FIFO
                      error bit, whatever its length. A history refills in
                      1,291 samples (1,280 before). A lane gate stays closed
                      for an even number of clk_core cycles.
======= ============= ==========================================================

A change after a release leaves the released RTL, testbench, reference
model and scripts as they are, so that make still rebuilds the released
databases. The change's edits to the RTL, the model and the testbench are
patches in ``eco/``, which make applies to a copy of the sources under the
build folder, and the test cases of that copy are generated again by the
patched model. The changed level's layout is made by a scripted ECO stage
that starts from the released routed database of that level. The ECO has
its own sign-off configuration with the same limits as the released level,
a ``[frozen]`` table that names what must stay as it was in that database,
and its own targets (cells added, removed and moved, nets rerouted), which
are set before the ECO is run.

Release 1.1 is made this way on the routed top of release 1.0. Its logic is
the overload decode on the receive input registers, the gating of the
error's valid bit, one flop for ``rx_overload`` and its clear, and one more
bit of read data in the ring node. The lanes keep their release 1.0 layout
and views.

Release 1.2 is not an ECO. Its top level is implemented again from the
function of release 1.1. The patches of release 1.1 to the RTL, the
reference model and the testbench are folded into the sources, which then
build release 1.1's function without a patch, and the clock gates and the
clk_tx region are added to them. The top is placed, scanned, clocked and
routed anew within the outline, pins, macro places, trunk and lane-gate
sites of release 1.0, and the lanes keep their layout and views. The
``rx_overload`` flop, which the ECO of release 1.1 left outside the scan
chains, is an ordinary flop of the top and joins a chain. Releases 1.0 and
1.1 are rebuilt from their own commits. The rule above for a change after a
release still governs the next such change.

Beside the limits of this specification, which do not change, release 1.2
has goals of its own. The top's own standard-cell power in the idle window
is at most 8.0 mW, the standard-cell power at full load is no higher than
release 1.1's 185.7 mW, the top's own cell area is no larger than release
1.1's, and the bus's hold delay is within the bound of Clocks, resets and
modes.

Release 1.3 is not an ECO either. Both levels are laid out again with spare
cells (Spare cells), so that a change after this release can be made in
the metal layers alone. The lane's RTL stays frozen at release 1.0, and the
top's RTL changes only for the revision byte. ID keeps its value,
0x5043_4302, but ID[7:0], the revision, comes from a pair of tie cells for
each bit, one high and one low, which are kept through synthesis and placed
by the spare stage beside the ring node's read multiplexer. Each bit's net
joins the cell of its value, so a metal change sets the bit by moving one
short wire from one tie output to the other, with no spare gate
(Tusker-PCC interface, Registers). The read multiplexer takes the eight
bits as signals, so no logic after it folds them. The outlines, pins,
macro places, trunk and lane-gate sites are those of release 1.0, and of
the placeable regions only the top's west end grows, for the spares.
Placement, scan, clock trees and routing of both levels are made anew, and
the top is built from the new lane's views.

Release 1.3 has goals of its own beside the limits of this specification.
The spares' count, mix and reach are those of Spare cells, and a shortfall
of reach is reported. The top's own idle power and the bus's hold delay
keep the goals of release 1.2, the standard-cell power at full load is at
most 1% above release 1.2's 185.385 mW, and the spares' leakage and area
are reported for each level.
