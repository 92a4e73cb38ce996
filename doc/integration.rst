Tusker-PCC integration notes
============================

Tusker-PCC sits in the hub modem's receive path, between the receive
converter and the burst demodulators, and takes the eight transmit carriers
from the modulator as its reference. It is delivered as one hardened block,
``tusker_pcc``, which contains eight copies of the hardened lane
``pcc_lane`` and eight history SRAMs. Its ports and registers are described
in Tusker-PCC interface, and its behaviour in Tusker-PCC specification.

Receive path
------------

The receive converter drives ``rx_i``, ``rx_q`` and ``rx_valid`` on
clk_core, one sample every two cycles (550 MS/s). The cancelled sample
leaves on ``cancel_i``, ``cancel_q`` and ``cancel_valid`` two cycles after
it entered, inside the 5-cycle bound that the burst demodulators' timestamps
allow. The sample phase is taken from the first ``rx_valid`` after a core
reset. A converter that changes its phase afterwards sets
``rx_phase_error`` and loses every sample in the other phase until the
next core reset, so its valid phase must be steady before ``rst_core_n`` is
released.

Reference and coarse delay
--------------------------

The modulator delivers the eight carriers on ``ref_data`` with
``ref_valid``, one sample of each carrier per clk_tx cycle, after delaying
each carrier by the coarse round trip in its external memory. Each lane then
finds the remaining delay of its carrier's echo within its window of
``TAPS`` samples and tracks it one sample at a time.

The coarse delay must leave at least D_MIN plus half the window between a
reference sample at ``ref_data`` and its echo at ``rx_i`` and ``rx_q``. The
echo then sits in the middle of the window at the shortest delay that the
lane can read, with half a window of room for the loop on either side.

D_MIN and D_MAX bound the lane's DELAY register, which counts from the FIFO
read. At the reference port the FIFO latency F, or F + 1 depending on the
phase of clk_tx, comes on top, so in samples at the port the rule is::

    residual delay >= D_MIN + F + 1 + TAPS/2

and the residual must stay below D_MAX + F less half the window. Software
writes DELAY as the residual measured at the port less F.

============ =========================================== ===================
symbol       meaning                                     current figure
============ =========================================== ===================
D_MIN        shortest lane delay, DELAY units            17
D_MAX        longest lane delay, DELAY units             1,284
F            FIFO latency, port to FIFO read, periods    6, or 7 at some clk_tx phases
``TAPS``     window length, samples                      4
rule         shortest residual at the port, samples      26
============ =========================================== ===================

D_MIN and D_MAX are derived in the specification from the pipeline. F was
measured in simulations of the FIFO over many phases of clk_tx. It is
fixed for a given phase and returns to the same value after every FIFO
reset, and the delay loop absorbs the difference between the two values.

The loop steps the delay by at most one sample every ``hold`` blocks (4
blocks, 128 samples, by default). A residual that drifts outside [D_MIN,
D_MAX] holds the loop at the limit and sets the limit bit in LANE_STATUS,
and the coarse delay must then be moved.

Clocks
------

============ ========= ============================================= ============================
clock        frequency source                                        relation
============ ========= ============================================= ============================
``clk_core`` 1.10 GHz  receive converter's PLL, at the southwest      master
                       corner
``clk_tx``   550 MHz   modulator, on the north edge with the          exactly half of clk_core,
                       reference bus                                  unknown phase
``clk_ring`` 200 MHz   any source, on the west edge with the ring     unrelated
============ ========= ============================================= ============================

clk_tx must come from the same reference as clk_core at exactly half its
frequency, because the reference FIFO is written and read at one entry per
sample period and has 3 entries of margin on each side. A clock that slips
overflows or underflows the FIFO and sets the FIFO error bit in TOP_STATUS.
After either clock has been restarted or relocked, ``rst_tx_n`` must be
pulsed so that the FIFO restarts at its fixed fill. The phase between the
two clocks is not needed. It moves the reference latency F by at most one
sample, which the delay loop absorbs.

The clk_core port budgets count from the mean clock arrival at the port
registers, because the converter's flops and this block's run in step. The
block keeps its clk_core insertion delay within 595 ps to hold them so. The
reference bus is timed from the clk_tx pin, because clk_tx arrives with the
bus, and the block holds the bus's hold budget with delay cells on its
inputs (specification, Clocks, resets and modes). In the
``shift`` mode every port, the reference bus included, is timed from the
mean arrival of its clock, with 4 ns of the 10 ns cycle on each side.

============================ ========== ========== ======================
ports                        clock      direction  budget outside block
============================ ========== ========== ======================
``rx_*``                     clk_core   in         364 ps
``cancel_*``                 clk_core   out        409 ps
``ref_*``                    clk_tx     in         910 ps, from the pin
``ring_in_*``                clk_ring   in         2.25 ns
``ring_out_*``               clk_ring   out        2.25 ns
============================ ========== ========== ======================

Resets
------

The three reset pins are asynchronous and active low. Each can be asserted
at any time and is released through a two-flop synchronizer of its own
clock. Every register behind the synchronizers resets synchronously, so the
clock of a domain must run while its reset is held. A reset of the
reference FIFO involves both of its sides, so ``rst_tx_n`` and
``rst_core_n`` each need clk_tx and clk_core running.

============== ================== =====================================================
pin            minimum length     outcome when asserted alone
============== ================== =====================================================
``rst_core_n`` 16 clk_core cycles every clk_core register returns to reset and every lane
                                  is disabled. Software runs the lane enable sequence
                                  again.
``rst_tx_n``   8 clk_tx cycles    the FIFO restarts and every history is rewritten.
                                  Lanes resume by themselves after 1,280 samples
                                  (2.33 us), with their coefficients from zero.
``rst_ring_n`` 4 clk_ring cycles  the ring packet in flight is lost. Registers and
                                  lanes are untouched.
============== ================== =====================================================

At power-up all three resets are held together, with every clock running,
for at least the longest of these lengths. In shift mode (``test_mode`` at
1) each reset pin drives its reset directly, so the tester controls it.

Ring host
---------

The ring is the only control path. It is driven by a host on clk_ring,
one byte per cycle, in seven-byte packets.

Only one packet may be on the ring. The host waits until all seven bytes of
a packet have returned on ``ring_out`` before it sends the next. Every
packet returns with a status, and the host checks it. A status of 0x02
means the lane was gated or in reset, and 0x00 means the hop count reached
no node.

After ``rst_ring_n`` is released, the host waits at least 8 clk_ring cycles
before its first packet. The top level's node and the lanes leave reset
together, five cycles after the pin, and a packet that starts within about
5 cycles of the release is lost without a status.

The last byte of a handled packet is at ``ring_out`` by cycle 36, counting
its first byte at ``ring_in`` as cycle 0, and on silicon a clock crossing
may add a cycle (Tusker-PCC interface, Ring, Timing). A packet that has not
returned within 64 cycles is lost. Apart from the first cycles after a ring
reset, a packet is lost only when a ring reset aborts it. A write in it may or may not have taken effect, so the host reads the
register back before it writes again. A ring reset never changes a register, so a read-modify-write
of LANE_CLK_EN or LANE_ACTIVE stays safe across it.

Lane enable sequence
--------------------

A lane is opened in three steps, each a ring write:

#. Set the lane's bit in LANE_CLK_EN. The lane gate opens and the
   carrier's history starts to fill.
#. Configure the lane (CTRL, DELAY and LOOP_CFG). The lane accepts
   accesses by the time the write of step 1 has returned.
#. Set the lane's bit in LANE_ACTIVE.

The active bit takes effect once the history has been refilled, 1,280
samples (2.33 us) after the gate opened. Its effective state is bit 16 + l
of LANE_STATE for lane l. The coefficients start from zero, and adaptation
starts at the next block boundary when ``adapt_en`` is set.

A lane is stopped by clearing its LANE_ACTIVE bit and then its LANE_CLK_EN
bit. Clearing LANE_CLK_EN alone also drops the lane at once. The gate then
closes within a few clk_ring cycles, once the lane's ring half is quiet.

A spare line card with no carriers keeps every LANE_CLK_EN bit at 0. The
standard-cell power is then that of the receive path, the ring, the clock
trunk and leakage, which is held to at most 15% of full load.

Scan
----

Scan runs in the ``shift`` mode, with ``test_mode`` and ``scan_en`` at 1
and every clock at 10 ns (100 MHz). ``test_mode`` holds every clock gate
open and hands the resets to their pins. Each chain stays in one clock
domain and holds at most 1,000 flops.

=================== ================== ==========================================
chain               shift clock        contents
=================== ================== ==========================================
0 to 31             ``clk_core``       top level's own flops, and lanes 0, 1, 2,
                                       3, 7, 6, 5, 4 in ring order
32                  ``clk_ring``       top level's ring node, and the lanes'
                                       ring halves in ring order
33, 34              ``clk_tx``         reference input registers and FIFO
=================== ================== ==========================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched by placement, and their order and lengths are written with the
netlist.

Hand-off views
--------------

Both hardened levels, ``pcc_lane`` and ``tusker_pcc``, are handed over
with the views below. Both are timed at the slow corner (SS, 0.63 V, 100 C)
and the fast corner (FF), in the ``func`` and ``shift`` modes.

=========== ====================================================================
view        contents, for each level
=========== ====================================================================
GDS         layout, with the lanes and SRAMs merged into the top level's
LEF         abstract with pins and blockages
Liberty     timing model, one file per corner
netlist     signed Verilog netlist with the scan chains stitched
SPEF        extracted parasitics, one file per corner
SDC         constraints, one file per mode
=========== ====================================================================

The hand-off views come from the routed databases of both levels, which
are not built yet. The Makefile will build them all from a clean checkout
under ``build/handoff/``.

Each Liberty view is written for its corner alone, from constraints
without a driving cell on the clock ports. The history SRAM has a
typical-only timing model, derated by 10% in the constraints, so every
figure that passes through it is an estimate.
