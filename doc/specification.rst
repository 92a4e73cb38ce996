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
testbench. Port-level detail and register behaviour are in the interface
document (Tusker-PCC interface). Sections marked *pipeline owner* are
completed from the final RTL.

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

The resets ``rst_core_n``, ``rst_tx_n`` and ``rst_ring_n`` are asynchronous
and active low. Each is synchronized at the top level (asynchronous
assertion, synchronous release). Every other register uses the synchronous,
active-high reset of its own domain. The core and ring resets reach the lanes
as registered synchronous resets (``rst_core``, ``rst_ring``) through the
same number of stages, so all lanes leave reset in the same cycle.

Minimum reset lengths: ``rst_core_n`` 16 clk_core cycles, ``rst_tx_n`` 8
clk_tx cycles, ``rst_ring_n`` 4 clk_ring cycles.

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
``rx_phase_error`` (cleared only by a core reset). A sample period without
``rx_valid`` is carried through as an empty sample: its cancelled output has
``cancel_valid`` low and its error is not used for adaptation. FIFO reads,
history writes and lane activity start only once the phase is locked.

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
block power P     24     unsigned, Q1.22         mean of abs(x)^2 over the block
step s            16     unsigned, scale 2^-10   mu / (P + delta)
mu                16     unsigned, Q0.16         register
delta             24     unsigned, Q1.22         register, regularization
gradient g        32     Q?.22                   accumulated, never saturates
================= ====== ======================= ==================================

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

Blocks are 32 samples. Block boundaries are the sample indices ``n`` with
``n = n0 (mod 32)``, where ``n0`` is fixed when the sample phase locks.

Gradient and power of block b, over the samples n of the block for which the
error is valid (the lane is active and the receive sample was valid)::

    g[t]     = sum e[n] * conj(x[n-d-t])                         t = 0..T-1
    g_im[m]  = sum e[n] * conj(u[n-d-1-m])                       m = 0, 1
    P        = (sum over all n of the block of x_i[n-d]^2 + x_q[n-d]^2) >> 5

Step, computed at the top level from the same block's power::

    s = min(65535, floor(mu * 2^16 / (P + delta)))               (65535 when P + delta = 0)

Update of every tap, real and imaginary parts separately::

    c_new = sat_18(c + ((s * g) >>> 21))

Coefficient timing. Let c(k) be the set that forms the replicas of block k.
The update computed from block b's gradient is added to c(b+1), and the
result is c(b+2). A set therefore changes only at a block boundary, and each
block's gradient is applied exactly once.

Adaptation. The lane's ``adapt_en`` bit is sampled at each block boundary.
Block b adapts (its gradient is accumulated and later applied) when
``adapt_en`` was 1 at the start of block b and the lane was effectively
active for the whole block. An update in progress always completes. The
first partial block after adaptation or activation starts is not applied.

Delay loop. At each block boundary k, before the set c(k) is loaded, the
loop compares the L1 magnitudes of the first and last FIR taps of that set::

    early = abs(c_i[0])   + abs(c_q[0])
    late  = abs(c_i[T-1]) + abs(c_q[T-1])
    vote  = -1 if early > late + threshold, +1 if late > early + threshold, else 0

A run of ``hold`` equal, non-zero votes in consecutive boundaries steps the
delay by the vote, at that boundary, and clears the run. A zero vote or a
change of sign clears the run. With ``loop_en`` at 0 no vote is taken. A
step that would leave [D_MIN, D_MAX] is not taken, clears the run, and sets
the limit status bit of that side (live, while the loop is held there).

A step at boundary k is applied to the set being loaded, in the same cycle
as the swap. For a step of +1 (longer delay) every tap moves down one
position, c'[t] = c[t+1], and the last tap is zeroed. For -1, c'[t] = c[t-1]
and tap 0 is zeroed. The two IM3 taps shift in the same way. The gradient of
block k-1, which completes after boundary k and would be added to the
shifted set, is discarded, so c(k+1) = c(k).

Ring write of the delay. A value written to the lane's delay register is
clamped to [D_MIN, D_MAX] and applied at the next block boundary k. At that
boundary the coefficient set is cleared, and the gradients of blocks k-1 and
k are discarded. A ring write wins over a loop step at the same boundary.

Activation. A lane's effective active bit is its active register bit, its
open gate and its refilled history, all together. While it is 0 the lane's
replica is masked to zero at the summer, the lane receives no valid error,
and its update state (gradient accumulators, pending set, step wait) is
cleared. When it rises the coefficients are cleared, and adaptation starts
at the next block boundary.

Lane port timing (*pipeline owner*)
-----------------------------------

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

D_MIN and D_MAX are derived from the final pipeline (*pipeline owner*).

Ring
----

The register ring is a daisy chain on clk_ring: ``ring_in`` enters the top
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
node passes each byte on after one clk_ring cycle with the hop count
decremented. The node that handles a packet holds it, completes the access
in clk_core, and then sends all seven bytes on with the status and, for a
read, the read data. A refused or unknown access leaves the data bytes as
they arrived. A valid gap inside a packet discards the partial packet.

Only one packet may be on the ring at a time: the host sends the next
packet after the previous one has returned on ``ring_out``. A packet that
returns with status 0x00 reached no node.

A lane refuses an access while ``ring_allow`` is 0 or while its core reset
is active. To close a lane gate, the top level withdraws ``ring_allow``,
waits until the lane's ``ring_quiet`` (synchronized) is 1, and only then
stops the clock. An access already acknowledged by the lane's clk_core half
therefore always completes, and one that arrives later is refused in the
clk_ring domain. A reset of clk_ring alone aborts the packet in flight
(whether a write in flight at that moment takes effect is not defined, and
its status never returns) and changes nothing else.

Registers
---------

The authoritative copy of every register is in clk_core. Top level, hop 0:

======= ============ ==== ====================================================
address name         type contents
======= ============ ==== ====================================================
0x00    ID           RO   0x5043_4301
0x01    LANE_CLK_EN  RW   [7:0] clock enable of each lane, reset 0
0x02    LANE_ACTIVE  RW   [7:0] active bit of each lane, reset 0
0x03    LANE_STATE   RO   [7:0] gate open, [15:8] history refilled, [23:16] effective active
0x04    MU           RW   [15:0] NLMS step numerator, reset 0x0800
0x05    DELTA        RW   [23:0] regularization, reset 0x000400
0x06    TOP_STATUS   RO   [0] rx_phase_error (sticky), [1] FIFO running, [2] FIFO error (sticky)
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

Software opens a lane in three steps: set its bit in LANE_CLK_EN, configure
the lane (CTRL, DELAY, LOOP_CFG), then set its bit in LANE_ACTIVE. The clock
enable opens the lane gate and starts writing that carrier's history. The
history is refilled 1,280 samples later, and only then does the active bit
take effect. To stop a lane, clear its LANE_ACTIVE bit, then its LANE_CLK_EN
bit. Clearing LANE_CLK_EN alone also drops the effective active bit at once.

Resets of one domain
--------------------

===================== =====================================================================
reset                 outcome
===================== =====================================================================
rst_core_n alone      every clk_core register returns to reset: lanes disabled, sample
                      phase free until the next rx_valid; the reference FIFO restarts as a
                      unit; a ring access in flight to any node is refused. While the reset
                      is active, every functional clock gate is open.
rst_tx_n alone        the reference FIFO restarts as a unit; every history is rewritten;
                      replicas are masked and adaptation held until each history is
                      refilled, after which the coefficients restart from zero; registers
                      keep their values
rst_ring_n alone      the packet in flight is aborted; every register keeps its value and
                      every lane keeps running
===================== =====================================================================

The FIFO resets as a unit: each side's reset is synchronized into the other
side, and both pointers are released together. Reading starts once the
fill reaches 4 entries, then takes one entry every sample period. An entry
written without ``ref_valid`` reaches the history as zero samples, so the
history position never slips.

Scan
----

Each level has its own chains per clock domain, at most 1,000 flops a chain.
The lane has 32 clk_core chains (``scan_in[31:0]``) and one clk_ring chain
(``scan_in[32]``). The top level has ``scan_in[34:0]``: bits 31 to 0 are
clk_core chains that pass through the lanes in ring order, bit 32 the
clk_ring chain through the lanes, and bits 34 and 33 the clk_tx chains. In
the RTL the chains are wired through the lanes and the scan outputs of the
lane are tied low; flops are stitched after placement.
