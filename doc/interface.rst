Tusker-PCC interface
====================

Tusker-PCC has ports at two levels. The top level ``tusker_pcc`` is what the
chip sees, and the lane partition ``pcc_lane`` is hardened once and placed
eight times inside it. Formats, sample indices and the arithmetic behind
every value are defined in Tusker-PCC specification, and the symbols used
here (D_MIN, D_MAX, R_READ, A_REPLICA, B_ERROR, F, ``TAPS``) are defined
there. Cycles are clk_core cycles unless another clock is named.

Top-level ports
---------------

Every data input is captured by a register of its own clock domain, and
every data output leaves from a register.

============================ === ===== ========== ================== ==============================================
port                         dir width clock      edge               function
============================ === ===== ========== ================== ==============================================
``clk_core``                 in  1                southwest corner   1.10 GHz master clock from the converter PLL
``clk_tx``                   in  1                north              550 MHz, arrives with the reference bus
``clk_ring``                 in  1                west               200 MHz ring clock
``rst_core_n``               in  1     async      south, west end    core reset, active low
``rst_tx_n``                 in  1     async      south, west end    reference reset, active low
``rst_ring_n``               in  1     async      south, west end    ring reset, active low
``test_mode``                in  1     static     south, west end    1 in shift mode
``scan_en``                  in  1     static     south, west end    1 while the chains shift
``scan_in``                  in  51    per chain  south, west end    chain inputs, see Scan
``scan_out``                 out 51    per chain  south, west end    chain outputs, see Scan
``rx_i``, ``rx_q``           in  12    clk_core   west, middle       receive sample, I and Q, Q0.11
``rx_valid``                 in  1     clk_core   west, middle       receive sample present
``cancel_i``, ``cancel_q``   out 12    clk_core   west, middle       cancelled sample, I and Q, Q0.11
``cancel_valid``             out 1     clk_core   west, middle       cancelled sample present
``ref_data``                 in  192   clk_tx     north, middle      eight reference samples
``ref_valid``                in  1     clk_tx     north, middle      reference samples present
``ring_in_data``             in  8     clk_ring   west               ring byte in
``ring_in_valid``            in  1     clk_ring   west               ring byte in present
``ring_out_data``            out 8     clk_ring   west               ring byte out
``ring_out_valid``           out 1     clk_ring   west               ring byte out present
============================ === ===== ========== ================== ==============================================

Receive and cancelled output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_valid`` is 1 in one cycle of every two. The first ``rx_valid`` captured
after a core reset fixes the sample phase. A later ``rx_valid`` in the other
cycle of the period is dropped and sets ``rx_phase_error`` (TOP_STATUS bit
0). A period whose ``rx_valid`` is 0 is an empty sample.

``cancel_i``, ``cancel_q`` and ``cancel_valid`` leave two cycles after the
sample was presented at ``rx_i``, ``rx_q`` and ``rx_valid``, through the
input register and the output register. ``cancel_valid`` is a one-cycle
pulse for each accepted sample, and ``cancel_i`` and ``cancel_q`` hold their
value for the whole period. They carry no meaning while ``cancel_valid`` is
0.

An accepted sample whose ``rx_i`` or ``rx_q`` is 0x800 (-2048) or 0x7FF
(+2047) is overloaded (release 1.1). Its cancelled output and
``cancel_valid`` leave as for any other accepted sample. Its error reaches
every lane with ``err_valid`` at 0, and it sets ``rx_overload`` (TOP_STATUS
bit 3). An empty sample, or an ``rx_valid`` dropped in the other phase,
sets nothing whatever its codes.

Reference input
~~~~~~~~~~~~~~~

Carrier c occupies ``ref_data[24c+23:24c]``, with I in the upper 12 bits
(``[24c+23:24c+12]``) and Q in the lower 12. Every clk_tx cycle writes one
FIFO entry, one sample of each carrier. The entry of a cycle in which
``ref_valid`` is 0 reaches every carrier's history as zero samples, so the
history position never slips. A sample written in the FIFO becomes
reference sample n of its carrier when it is read in period n, F or F + 1
periods after it was at the port.

Lane partition ports
--------------------

Every lane data input and output is registered at the lane's edge, and the
top level drives and samples each from its own register. The clk_core ports are timed against the lane's gated clock. A
lane period is two cycles, beginning with the cycle in which
``sample_strobe`` is 1 at the port, so every clk_core port runs on a
two-cycle period whose phase ``sample_strobe`` carries across the boundary.
The lane registers that phase on its gated clock, so its clock may stop only
for an even number of clk_core cycles, and the top level's lane gate keeps
to that. While the clock is stopped the outputs hold what the last edge
left. The index relations are those of the specification (Lane port
timing).

============================ === ===== ========= ======================================================
port                         dir width clock     function
============================ === ===== ========= ======================================================
``clk_core``                 in  1               the lane's clock, from its lane gate at the top level;
                                                 stops only for an even number of cycles
``clk_ring``                 in  1               ring clock, not gated
``rst_core``                 in  1     clk_core  synchronous reset, active high, the same cycle in
                                                 every lane. Like ``ring_allow``, it reaches the
                                                 lane's allowance two cycles later (Ring, Timing)
``rst_ring``                 in  1     clk_ring  synchronous reset, active high, the same cycle in
                                                 every lane
``test_mode``                in  1     static    1 in shift mode
``scan_en``                  in  1     static    1 while the chains shift
``scan_in``                  in  49    per chain bits 47 to 0 clk_core chains, bit 48 the clk_ring chain
``scan_out``                 out 49    per chain chain outputs, tied low in the RTL
``sample_strobe``            in  1     clk_core  1 in the first cycle of every lane period
``block_strobe``             in  1     clk_core  1 with ``sample_strobe`` in the first period of a block
``hist_wr_pos``              in  11    clk_core  ``{word, slot}`` position of reference sample m in lane
                                                 period m, held for the period
``active``                   in  1     clk_core  effective active bit, changes only at a period start
``ring_allow``               in  1     clk_core  1 while the top level allows ring accesses
``hist_rd_en``               out 1     clk_core  history read, only in the second cycle of a period
``hist_rd_addr``             out 8     clk_core  history word address, with ``hist_rd_en``
``hist_rd_data``             in  120   clk_core  word read, in the first cycle of the next period
``replica_i``, ``replica_q`` out 18    clk_core  replica y[m + A_REPLICA] in lane period m, Q2.15
``err_i``, ``err_q``         in  14    clk_core  error e[m - B_ERROR] in lane period m, Q2.11
``err_valid``                in  1     clk_core  the error is valid for adaptation, 0 for an empty
                                                 or overloaded sample and for an inactive lane
``step``                     in  16    clk_core  step of one block, held until the next
``step_valid``               in  1     clk_core  one-cycle pulse with a new ``step``
``power``                    out 24    clk_core  block power P
``power_valid``              out 1     clk_core  one-cycle pulse with a new ``power``
``ring_in_data``             in  8     clk_ring  ring byte from the previous node
``ring_in_valid``            in  1     clk_ring  ring byte present
``ring_out_data``            out 8     clk_ring  ring byte to the next node
``ring_out_valid``           out 1     clk_ring  ring byte present
``ring_quiet``               out 1     clk_ring  1 while no ring access is allowed or outstanding
============================ === ===== ========= ======================================================

A history word holds the sample of slot s in bits ``[24s+23:24s]``, with I
in the upper 12 bits. ``hist_rd_data`` is defined only in the first cycle
of the period after a read, and only for a word that is complete by the
rule of R_READ. At other times the lane must not use it: in release 1.2
the SRAM keeps the output of its last access, since its clock stops between
accesses, and its view leaves that output undefined.

The replica registers load at the end of the first cycle of a lane period,
so ``replica_i`` and ``replica_q`` hold y[m + A_REPLICA] in the second cycle
of lane period m, which is where the top level samples them.

``err_valid`` is 0 unless the lane's effective active bit is 1 and the
receive sample was valid and, from release 1.1, not overloaded (Receive and
cancelled output). The lane cannot tell an overloaded sample's error from
an empty sample's, and treats both alike. ``active`` and ``err_valid``
change together at
the start of a lane period, and the summer masks the replica with the same
bit. While a lane's gate is open and its ``active`` bit is 0, its replica is
taken as zero.

The power of block b leaves within 4 lane periods after the last sample of
block b has entered tap 0, and its step returns within 24 lane periods of
that power. A ``step_valid`` reaches a lane only while its gate is open.

While both lanes of a column are gated, the top level holds that column's
``sample_strobe``, ``block_strobe`` and ``hist_wr_pos`` at 0.

Ring
----

The ring runs on clk_ring from ``ring_in`` through the top level's node
(hop 0), lanes 0, 1, 2 and 3 (hops 1 to 4), lanes 7, 6, 5 and 4 (hops 5 to
8), and back through the top level to ``ring_out``. A node passes on, with
the hop count reduced by one, every packet whose hop count is not 0, and
handles a packet whose hop count is 0.

Packet format
~~~~~~~~~~~~~

A packet is seven bytes in consecutive clk_ring cycles with ``valid`` high.

==== ========= ===================================================================
byte bits      contents
==== ========= ===================================================================
0    7         1 write, 0 read
0    6 to 4    0
0    3 to 0    hop count, the position of the node addressed
1    7 to 0    register address
2    7 to 0    data bits 31 to 24
3    7 to 0    data bits 23 to 16
4    7 to 0    data bits 15 to 8
5    7 to 0    data bits 7 to 0
6    7 to 0    status
==== ========= ===================================================================

The host sends a status of 0x00, and the data bytes of a read are not used.
A hop count of 9 or more reaches no node. On return the status is one of
these:

====== ================= =============================================================
status meaning           data bytes on return
====== ================= =============================================================
0x00   sent              as sent, since no node had a hop count of 0
0x01   accepted          read data for a read, write data as sent for a write
0x02   refused           as sent, and no access was made
0x03   no such register  as sent, and no access was made
====== ================= =============================================================

Every node, the one that handles the packet included, decrements the hop
count modulo 16 as it passes byte 0 on. A packet therefore returns with a
hop count of its original value minus 9, modulo 16, and a handled packet
never reaches a second node with a count of 0.

Timing
~~~~~~

Ring timing is counted in clk_ring cycles from the start of a packet. Byte k
of a packet is at ``ring_in`` in cycle k, and edge n is the clk_ring rising
edge that ends cycle n. The node at position p is the one that a hop count
of p reaches: 0 for the top level's node, 1 to 8 for the lanes in ring
order.

A node takes a byte at an edge and, if it passes the byte on, drives it in
the next cycle. A lane registers ``ring_in_data`` and ``ring_in_valid`` at
its edge, and the top level registers ``ring_out_data`` and
``ring_out_valid`` once more on the way out. Node p therefore takes byte k
at edge k + 2p, and a packet that reaches no node has its last byte at
``ring_out`` in cycle 24.

The node that handles a packet takes its status byte at edge 6 + 2p and
settles the returned status at an edge D, no earlier than that one. It sends
the seven bytes on from cycle D + 2, so the last byte is at ``ring_out`` in
cycle D + 25 - 2p. D follows from the node's allowance (below) and its
handshake:

- If the node's clk_ring half sees its allowance at 0 at edge 6 + 2p, the
  packet is refused there, D = 6 + 2p, and its last byte is at ``ring_out``
  in cycle 31 whatever the node.
- Otherwise the node raises its request at edge 6 + 2p. The clk_core half
  takes the request at the second clk_core edge after it, starts the access
  at the third, and raises its acknowledge with the status and read data at
  the fourth (top level) or the sixth (lane, whose coefficient reads take
  two more cycles). The clk_ring half takes the acknowledge at the second
  clk_ring edge after it, and D is the third. An access whose clk_core half
  has not raised its acknowledge when its allowance falls is abandoned
  without access, and the clk_ring half gives it up as below.
- A request is given up at the second consecutive clk_ring edge at which
  the node's clk_ring half sees its allowance at 0, which is the fourth
  clk_ring edge after the allowance fell, unless the acknowledge has been
  taken by then. D is that edge, and the packet is refused without access.

Each signal between clk_core and clk_ring passes two flops of the receiving
clock. A change is taken by the first receiving edge strictly after it and
presented after the second, which is what the rules above count. These are
the figures of a zero-delay simulation. On silicon an edge that falls inside
a flop's setup and hold window may take the change one edge later, so each
crossing can add a cycle.

A lane's allowance is ``ring_allow`` after the lane's port register and the
register of its clk_core half, so it follows ``ring_allow`` two clk_core
cycles later. The top level's node has no gate. Its allowance is 0 while
its clk_core half is in reset, and after the reset until a request left
over from before it has been withdrawn. A core reset takes every allowance
to 0, at the first clk_core edge after ``rst_core_n`` falls in the top
level's node and at the third in the lanes, which take the reset through
the top level's reset stages and their own input register. The same edge
clears an acknowledge. An acknowledge raised before that edge is taken only
if a clk_ring edge comes after it and no later than that edge.

With clk_core at 909 ps and clk_ring at 5 ns, these rules give the
following cycles for the last byte at ``ring_out``.

===================================== ====================================
packet                                cycle of the last byte at ``ring_out``
===================================== ====================================
reaching no node                      24
refused at its status byte            31
accepted or no such register, top     34
accepted or no such register, lane    34 or 35, by the phase of clk_core
given up after its request            33 to 36
===================================== ====================================

Only one packet may be on the ring. The host sends the next packet only
after every byte of the previous one has returned on ``ring_out``. A packet
with a gap in ``valid`` is never handled. The handling node drops it, and
the nodes that pass it on may pass its pieces, which return on ``ring_out``
without a status.

Registers
---------

The authoritative copy of every register is in clk_core. Bits not listed
read 0 and ignore writes. A write to a read-only register or bit is
accepted (status 0x01) and changes nothing. An address not listed returns
status 0x03.

Top level, hop 0
~~~~~~~~~~~~~~~~

======= ============ ==== =========== ==========================================================
address name         type reset       contents
======= ============ ==== =========== ==========================================================
0x00    ID           RO   0x5043_4302 identification, release 1.1 (0x5043_4301 in release 1.0)
0x01    LANE_CLK_EN  RW   0x00        [7:0] clock enable of lanes 7 to 0
0x02    LANE_ACTIVE  RW   0x00        [7:0] active bit of lanes 7 to 0
0x03    LANE_STATE   RO               [7:0] gate open, [15:8] history refilled, [23:16]
                                      effective active, each for lanes 7 to 0
0x04    MU           RW   0x0800      [15:0] NLMS step numerator, Q0.16
0x05    DELTA        RW   0x000400    [23:0] regularization, Q1.22
0x06    TOP_STATUS   RO,  0           [0] ``rx_phase_error``, [1] FIFO running, [2] FIFO error,
                     W1C              [3] ``rx_overload`` (release 1.1)
0x07    SCRATCH      RW   0           [31:0] no effect on the design
======= ============ ==== =========== ==========================================================

ID[7:0] is the revision, 0x02. From release 1.3 each of its bits comes
from a pair of tie cells, one high and one low, in the ring node
(``pcc_metal_id``, ``rtl/top/pcc_metal_id.v``), and the bit's net joins the
cell of its value. ID still reads 0x5043_4302. A metal change can set the
revision by moving one wire per bit from one tie output to the other.

Setting a bit of LANE_CLK_EN opens that lane's gate within three cycles,
starts its history writes and then raises its ``ring_allow``. A gate
reopens only after an even number of cycles closed. The history counts
1,291 samples read from the FIFO before its refilled bit rises.
Clearing the bit drops the lane's effective active bit, ``ring_allow`` and
its history writes in the next cycle. The gate closes once at least 8 cycles
have passed and the lane's ``ring_quiet``, synchronized, is 1. LANE_CLK_EN
reads back as written, and LANE_STATE shows the gates themselves.

A LANE_ACTIVE bit is a request. The effective active bit in LANE_STATE is
the request, the open gate and the refilled history together, and is the
one that masks replicas and errors.

MU and DELTA are taken by each step when it enters the normalizer. A step
already in the normalizer keeps the values it started with.

TOP_STATUS bit 0 and bit 2 are sticky and only a core reset clears them.
Bit 1 rises when the FIFO starts reading after a restart, and stays 1
until the next FIFO reset. Bit 2 is set by an overflow or an underflow of
the FIFO of any length. A slip of up to 3 sample periods either way sets
neither (specification, Power, latency and storage). Bits 0 to 2 are read-only.

Bit 3, ``rx_overload``, is sticky. It is set at the end of the clk_core
cycle in which an overloaded sample is accepted. A write to TOP_STATUS with
bit 3 at 1 clears it at the end of the clk_core cycle in which the top
level's node makes the access (Ring, Timing), and a core reset clears it. A
write with bit 3 at 0 changes nothing, so software that writes back a value
it has read clears the bit if it was set. The clear takes every overload
accepted before its cycle, those after a read that found the bit at 1
included. An overload accepted in the cycle of the clear wins, and the bit
stays 1 (Where requests meet).

Lane, hops 1 to 8
~~~~~~~~~~~~~~~~~

========== ============ ==== ========= =================================================
address    name         type reset     contents
========== ============ ==== ========= =================================================
0x00       CTRL         RW   0         [0] ``adapt_en``, [1] ``loop_en``
0x01       DELAY        RW   D_MIN     [10:0] requested delay on write, delay in use on read
0x02       LOOP_CFG     RW   0x4_0200  [15:0] threshold, [19:16] hold
0x03       LANE_STATUS  RO   0         [0] held at D_MIN, [1] held at D_MAX,
                                       [2] adapting, 1 while the lane takes the errors
                                       of a block that adapts (specification, Block
                                       update)
0x04       POWER        RO   none      [23:0] power P of the last block
0x10+2t    COEF_I(t)    RO   0         tap t real part, Q1.16 sign-extended to 32 bits,
                                       t = 0 to ``TAPS`` - 1
0x11+2t    COEF_Q(t)    RO   0         tap t imaginary part, as COEF_I(t)
0x20, 0x21 IM3_0 I, Q   RO   0         IM3 tap 0, as COEF_I(t)
0x22, 0x23 IM3_1 I, Q   RO   0         IM3 tap 1, as COEF_I(t)
========== ============ ==== ========= =================================================

``adapt_en`` is sampled at each block boundary. ``loop_en`` at 0 stops the
delay loop from voting.

A DELAY write is clamped to [D_MIN, D_MAX] and applied at the next block
boundary. At that boundary the coefficient set is cleared and the gradients
of the two blocks around it are discarded. A read returns the delay in use,
so a read between a write and the next boundary returns the old delay.

A LOOP_CFG hold of 0 is taken as 1 and reads back as 0.

LANE_STATUS bits 0 and 1 are the limit bits of the delay loop, set and
cleared by the rule of Tusker-PCC specification, Delay loop.

POWER has no reset and is valid for every block that starts after the
lane's history has refilled, except the block that starts at a DELAY
write's boundary, whose power is not defined (specification, Delay loop).

COEF_I, COEF_Q and the IM3 registers read the set in use. The two halves of
a tap are read by two packets and can therefore come from the sets of two
different blocks.

Scan
----

======================= ============= ====================================================
chain                   clock         path
======================= ============= ====================================================
``scan_in[47:0]``       clk_core      the top's flops, then chain i of lanes 0, 1, 2, 3,
                                      7, 6, 5, 4, to ``scan_out[i]``
``scan_in[48]``         clk_ring      the top's ring flops, then chain 48 of every lane in
                                      the same order, to ``scan_out[48]``
``scan_in[50:49]``      clk_tx        the top's clk_tx flops, to ``scan_out[50:49]``
======================= ============= ====================================================

In the RTL the lane's ``scan_out`` and the top's ``scan_out[50:49]`` are
tied low, and the top's ``scan_in`` bits pass straight to the lanes. The
flops are stitched into these chains after placement.

Where requests meet
-------------------

Each row names a register, memory or resource that two requests can reach
in the same cycle or the same window, and gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - resource
     - requests
     - outcome
   * - delay of a lane
     - DELAY write and a loop step at the same block boundary
     - The ring write wins. The written delay, clamped, is applied, the
       loop's step is not taken, and the set is cleared.
   * - coefficient set
     - delay step and coefficient swap at boundary k
     - Same cycle. The step is applied to the set being loaded, c(k), and
       the gradient of block k-1 is discarded, so c(k+1) = c(k).
   * - coefficient set
     - DELAY write and a pending update
     - The set is cleared at the boundary and the gradients of blocks k-1
       and k are discarded.
   * - coefficient set
     - gate closing, or LANE_ACTIVE cleared, during an update
     - The effective active bit falls, and the lane clears its gradient
       accumulators, pending set and step wait. The coefficients restart
       from zero when the bit rises again, at least 1,291 samples after the
       gate reopens.
   * - coefficient set
     - the effective active bit falls in the lane periods before boundary
       k, while c(k) is loaded
     - Order free. The set loaded may carry its pending update. It is
       never used, because the replica is masked and the coefficients are
       cleared when the bit rises.
   * - coefficient registers
     - COEF read and a coefficient swap
     - Order free. The read returns the old or the new set.
   * - history SRAM of a lane
     - packed write from the FIFO and lane read
     - Never in the same cycle. The write takes the first cycle of a lane
       period and the read the second. A word becomes readable by the rule
       of R_READ.
   * - MU, DELTA
     - write and a step computation
     - Order free. A step uses the values present when it enters the
       normalizer.
   * - CTRL ``adapt_en``
     - write and a block boundary
     - Order free. The write takes effect at the first boundary that
       samples it, and an update in progress always completes.
   * - lane registers
     - ring access to a lane whose gate is closed or whose core is in
       reset
     - Refused in clk_ring with status 0x02, data bytes as sent, no access.
   * - lane registers
     - ring access while the lane's allowance falls (gate closing or core
       reset)
     - An access whose acknowledge the lane's clk_ring half takes by the
       second clk_ring edge at which it sees the allowance at 0 returns
       accepted, and the gate waits for its handshake to end through
       ``ring_quiet``. An access without one is given up at that edge and
       refused (0x02), and a packet whose status byte arrives after the
       allowance is seen at 0 is refused at once (Ring, Timing).
   * - any node
     - ring access and ``rst_core_n``
     - Refused (0x02) at every node while the core reset is active. An
       access in flight returns accepted only if its acknowledge is taken
       before the reset clears it, and a write in it is then cleared by the
       reset. Otherwise it is given up and refused, with the edges of Ring,
       Timing.
   * - any node
     - packet in flight and ``rst_ring_n``
     - The packet is aborted and no status returns. Whether a write in
       flight takes effect is not defined, so the host reads the register
       back. Every register keeps its value and every lane keeps running.
   * - ring
     - a second packet sent before the first has returned
     - Not allowed. A node that is holding or sending a packet drops bytes
       that arrive meanwhile, and the outcome is undefined.
   * - reference history
     - FIFO restart while lanes run
     - Every history refills. Each lane's effective active bit is 0 until
       its history has counted 1,291 samples, and its coefficients then
       restart from zero. Registers keep their values.
   * - receive phase
     - ``rx_valid`` in both cycles of a period
     - The sample in the locked phase is taken, the other is dropped, and
       ``rx_phase_error`` is set.
   * - TOP_STATUS ``rx_overload``
     - write with bit 3 at 1 and an accepted overloaded sample in the same
       clk_core cycle
     - The set wins. The bit is 1 after that cycle, and the write returns
       accepted (0x01).
   * - TOP_STATUS ``rx_overload``
     - read and an accepted overloaded sample in the same clk_core cycle
     - Order free. The read returns the bit before or after the set.
   * - TOP_STATUS ``rx_overload``
     - ``rst_core_n`` and an overloaded sample
     - The reset wins. No sample is accepted while the core reset is
       active, and the bit reads 0 until the first overloaded sample after
       it.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin is synchronized by two flops of its clock, and the core and
ring resets reach the lanes' logic three cycles later, through two stages at
the top level and the lane's input register. The top level's ring node
waits the same three cycles, so it leaves reset with the lanes. No port accepts a
transfer while the logic behind it is in reset.

After a ring reset the lane nodes are ready before any byte can reach
them. The first byte that the top level's node takes, in its first cycle
out of reset, leaves it one cycle later and passes the lane's input
register one cycle after that. Lane 0's node therefore sees it two clk_ring
cycles after leaving reset, and each later lane at least two cycles later
still. The lane's access decision reads its synchronized ``ring_allow``
only at byte 6, six cycles after byte 0, by which time the two-flop
synchronizer has long settled. The margin of two cycles holds at every lane,
whatever the order of the pin's release against the edges.

================= ================================================================
reset released    outcome of a transfer in the first cycle after the pin rises
================= ================================================================
``rst_core_n``    ``rx_valid`` is ignored until the synchronized reset falls, and
                  the first one captured after that fixes the phase. That first
                  sample sets ``rx_overload`` if it is overloaded. A ring access
                  to the top level is refused until its clk_core half is out of
                  reset and accepted after. Every lane access is refused, because
                  every LANE_CLK_EN bit is 0.
``rst_tx_n``      Reference entries are written from the cycle in which the write
                  pointer is released, three clk_tx cycles after the synchronized
                  reset falls. Earlier cycles are not written. Reading starts at a
                  fill of 2, and every history then refills. ``rx_overload``
                  keeps its value, and an overloaded sample in the first period
                  after the release, or during the refill, sets it as at any
                  other time.
``rst_ring_n``    Bytes that reach a node still in reset are dropped. Counting the
                  clk_ring cycle in which the pin rises as cycle 0, a packet whose
                  byte 0 enters in cycles 1 to 4 is lost, makes no access and
                  returns no status. A packet whose byte 0 enters from cycle 5, the
                  nodes' first cycle out of reset, is handled as at any other time.
                  These are zero-delay figures, and on silicon the pin's
                  synchronizer can add a cycle (Ring, Timing).
================= ================================================================
