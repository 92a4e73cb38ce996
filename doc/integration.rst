Tusker-PCC integration notes
============================

Tusker-PCC sits in the hub modem's receive path, between the receive
converter and the burst demodulators, and takes the eight transmit carriers
from the modulator as its reference. It is delivered as one hardened block,
``tusker_pcc``, which contains eight copies of the hardened lane
``pcc_lane`` and eight history SRAMs. Its ports and registers are described
in Tusker-PCC interface, and its behaviour in Tusker-PCC specification.

Pins
----

Both levels are hard blocks with pins on M4 and M5 at the edges and, at
the top, on M7 for the clocks and the reference bus. The tables below
are generated from the hand-off LEF views by ``make doc-pins``. A location
is the centre of the pin shape, from the block's lower left corner, along
the pin's edge. The lane is shown in R0, as the north row stands, and the
south row is mirrored about the spine (MX).

.. include:: integration_pins.inc

Keep-outs and blockages
-----------------------

Each abstract blocks every layer that its level uses over its whole
outline. The lane's LEF obstructs M1 to M5, so the top routes over a lane
on M6 and M7 only, and joins the lane's M5 supply pins from M6 straps. The
top's LEF obstructs M1 to M9 over its whole outline, so the chip routes
nothing across the block and reaches it only at its pins and bumps. At the
top, each SRAM keeps a halo of 2.16 um (eight rows) free of cells, and
placement blockages cover all of the die but the spine, the west end and
the west strip (Tusker-PCC top-level floorplan, Placeable regions and
utilization). Pins stand on the sides given in the tables above, and no
other side carries a pin.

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
F            FIFO latency, port to FIFO read, periods    5, or 6 at some clk_tx phases
``TAPS``     window length, samples                      4
rule         shortest residual at the port, samples      25
============ =========================================== ===================

D_MIN and D_MAX are derived in the specification for every ``TAPS``. F was
measured in the top-level testbench at 16 phases of clk_tx: 5 at 9 of
them, 6 at the other 7. It is fixed for a given phase and returns to the
same value after every FIFO reset, and the delay loop absorbs the
difference between the two values. F is one sample less than in releases
1.0 to 1.2, so software that writes DELAY as the residual less F must take
F = 5 from release 1.3 on.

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
sample period. A slip of up to 3 sample periods either way loses no entry
and sets no error (specification, Power, latency and storage). A clock
that slips further can overflow or underflow the FIFO, and every overflow
or underflow sets the FIFO error bit in TOP_STATUS, however long the clock
stops.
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

Clock entry and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

clk_core enters the top at the southwest corner (M7, x = 2.704 um on the
south edge) and runs up the west strip and along the spine as a planned
trunk to the eight lane gates (Tusker-PCC clock trunk plan). Each gated
clock enters its lane at the lane's clk_core pin on the spine edge (M5,
x = 42.444 um), from which the lane's own tree reaches its flops. clk_tx
enters on the north edge beside the reference bus, and clk_ring on the
west edge beside the ring.

The figures below are of the routed levels, flat, in the functional mode,
with the flow's own parasitics and the late, derated arrivals at every
rising-edge register of both levels and the eight SRAM clock pins (``make
handoff-clock-SS handoff-clock-FF`` on the build of release 1.0, commit
``79f16b6``). The mean arrivals
at the port registers are those of the hand-off SDC, each level on its
own, and equal sign-off's.

=================================== ========================= ========================= =======
figure                              SS                        FF                        limit
=================================== ========================= ========================= =======
clk_core latest arrival, both       537.8 ps, a step          319.8 ps, a lane 4 flop   595 ps
levels (insertion)                  normalizer flop
clk_core skew, latest less earliest 75.8 ps                   60.2 ps                   100 ps
lane-gate spread                    5.6 ps                    4.3 ps                    30 ps
clk_core mean at the top's port     494.4 ps                  307.3 ps
registers
clk_core mean at the lane's port    172.0 ps                  111.1 ps
registers, lane alone
clk_tx mean at the top's port       278.4 ps                  180.5 ps
registers
clk_ring mean at the port           185.5 ps (top),           128.2 ps (top),
registers                           55.5 ps (lane)            34.9 ps (lane)
=================================== ========================= ========================= =======

The lane gates are the regional clock gates ``u_gate_0`` to ``u_gate_7`` in
the spine. The extracted arrival at each gate's clock pin, late and
derated, from the same runs:

====== ========= =========
gate   SS (ps)   FF (ps)
====== ========= =========
0      260.3     157.2
1      260.9     157.9
2      256.3     154.5
3      255.9     154.2
4      261.3     158.3
5      261.5     158.5
6      257.1     155.3
7      256.7     155.1
====== ========= =========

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
                                  Lanes resume by themselves after 1,291 samples
                                  (2.35 us), with their coefficients from zero.
``rst_ring_n`` 4 clk_ring cycles  the ring packet in flight is lost. Registers and
                                  lanes are untouched.
============== ================== =====================================================

At power-up all three resets are held together, with every clock running,
for at least the longest of these lengths, and then released in any order.
The four-state reset check (``make reset-four-state``) releases the core
reset first in one run and the ring reset first in the other, and finds no
control output unknown in either. Software starts with the ring, once
``rst_ring_n`` and ``rst_core_n`` have both been released for the waits
given under Ring host. In shift mode (``test_mode`` at
1) each reset pin drives its reset directly, so the tester controls it.

Ring host
---------

The ring is the only control path. It is driven by a host on clk_ring,
one byte per cycle, in seven-byte packets. The packet format, the hops, the
timing and the outcome of every access are given in Tusker-PCC interface,
Ring and Where requests meet. The host keeps to the rules below.

Only one packet may be on the ring. The host waits until all seven bytes of
a packet have returned on ``ring_out`` before it sends the next. Every
packet returns with a status, and the host checks it. A status of 0x02
means the lane was gated or in reset, and 0x00 means the hop count reached
no node.

After ``rst_ring_n`` is released, the host waits at least 8 clk_ring cycles
before its first packet. A packet that starts earlier can be lost without a
status, in the cycles given in Tusker-PCC interface, First cycle after a
reset.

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

The active bit takes effect once the history has been refilled, 1,291
samples (2.35 us) after the gate opened. Its effective state is bit 16 + l
of LANE_STATE for lane l. The coefficients start from zero, and adaptation
starts at the next block boundary when ``adapt_en`` is set.

A lane is stopped by clearing its LANE_ACTIVE bit and then its LANE_CLK_EN
bit. Clearing LANE_CLK_EN alone also drops the lane at once. The gate then
closes within a few clk_ring cycles, once the lane's ring half is quiet.

A spare line card with no carriers keeps every LANE_CLK_EN bit at 0. The
standard-cell power is then that of the receive path, the ring, the clock
trunk and leakage, which is held to at most 15% of full load.

Power
-----

Each level has one supply, VDD, with its ground VSS. The lane's supply
pins are 18 straps of each net on M5 across the lane, which the top joins
from its M6 straps. The top's supply pins are the bumps on M9: 25 VDD and
25 VSS in a chessboard of 10 columns 44 um apart and 5 rows 40 um apart,
centred on the die (Tusker-PCC top-level floorplan, Power grid). The
package feeds every bump.

The static IR-drop limit of 3% of the supply is shared between the levels,
because the lane's grid hangs from the top's and the two drops add. The
drop is computed with each SRAM at 2 mW, the figure assumed for the
typical-only SRAM, which has no power model of its own.

================ ======== ======================== ==============================
level            share    static drop              run
================ ======== ======================== ==============================
``tusker_pcc``   2.2%     2.08%, 225.0 mW          release 1.0, whole sign-off
                                                   (signoff_3)
``pcc_lane``     0.8%     0.41%, 21.0 mW           release 1.0, whole sign-off
                                                   (signoff_3)
================ ======== ======================== ==============================

Scan
----

Scan runs in the ``shift`` mode, with ``test_mode`` and ``scan_en`` at 1
and every clock at 10 ns (100 MHz). ``test_mode`` holds every clock gate
open and hands the resets to their pins. Each chain stays in one clock
domain and holds at most 1,000 flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]`` (Tusker-PCC interface, Scan).

=========== ============ ============================================ ============
chains      shift clock  contents                                     flops
=========== ============ ============================================ ============
0 to 47     ``clk_core`` the top's own flops, then the same chain of   940 to 949
                         lanes 0, 1, 2, 3, 7, 6, 5, 4
48          ``clk_ring`` the top's ring node, then the lanes' ring    804
                         halves in the same order
49, 50      ``clk_tx``   reference input registers, FIFO and pointers 875 each
=========== ============ ============================================ ============

The lengths are those that placement stitched in the build of release
1.0 (commit ``79f16b6``): 106 or 107 clk_core flops a lane chain and 89
clk_ring, 92 or 93 clk_core flops a top segment and 92 clk_ring. The scan
shift simulation through every chain of both routed netlists (``make
scan-shift-lane scan-shift-top``) found each of them intact and equal to
its own recorded length. A lane handed over alone has
48 clk_core chains and one clk_ring chain (``scan_in[48]``) of its own.

Hand-off views
--------------

Both hardened levels, ``pcc_lane`` and ``tusker_pcc``, are handed over in
``build/handoff/``, which ``make handoff`` builds from the routed
databases that ``make signoff`` leaves. Its README lists every file and the
clock arrivals of its constraints, and ``SHA256SUMS`` their checksums.

=========== ====================================================================
view        contents, for each level
=========== ====================================================================
GDS         layout. The top's has the lanes merged in and holds each SRAM as
            an empty cell, because the SRAM has no layout of its own.
LEF         abstract with pins, supply pins and blockages
Liberty     timing model at SS, TT and FF, one file per corner
netlist     routed Verilog netlist with the scan chains stitched
SPEF        parasitics extracted from the routed layout with the kit's via
            resistances. ASAP7 has one set of rules, so one file serves
            every corner.
SDC         constraints of each mode (``func``, ``shift``) and corner, one
            file each
=========== ====================================================================

The committed constraints count the clk_core, clk_ring and shift-mode
port budgets from the mean clock arrival at the port registers, through a
helper of the sign-off tools that an integrator does not have. Each
hand-off SDC gives that arrival as numbers for its corner, and keeps every
clock, uncertainty, derate, case analysis and exception of the committed
constraints with its comment. It reads in a plain OpenSTA session from the
hand-off folder alone. The kit's sequential Liberty files are read as
sign-off times them, with the clock gates' delay arcs from CLK to GCLK
made unconditional, because their condition ``(ENA) + (!ENA * SE)`` makes
the timer drop the gates' other clock arcs once ``scan_en`` is held at 1.
``flow/handoff/clock_gate_libs.py`` writes such copies. With the hand-off
netlist, SPEF and Liberty the SDC gives sign-off's port slacks within 1 ps
at SS and FF in both modes (run handoff_1, ``make handoff-check``, and
again in the release run at commit ``79f16b6``: no port end of either
level over 1 ps).

The scan outputs are defined in the ``shift`` mode alone. They were also
timed as an integrator reads the top: its Liberty view as one instance in a
chip netlist whose ports carry the same names, with the hand-off SDC of the
mode and corner, its BUFx4 drivers on the clocks, BUFx2 drivers on the other
inputs and its 4 fF load on the outputs. Every scan output has positive
slack in both modes at both corners (run record Release 1.2, Scan outputs
in the top's SS view):

====== ======== ============================ ============================
mode   corner   worst setup slack (ps)       worst hold slack (ps)
====== ======== ============================ ============================
func   SS       +64.8 (``scan_out[6]``)      +252.6 (``scan_out[41]``)
func   FF       +281.1 (``scan_out[35]``)    +112.4 (``scan_out[12]``)
shift  SS       +5,352.4 (``scan_out[50]``)  +252.6 (``scan_out[41]``)
shift  FF       +5,616.9 (``scan_out[50]``)  +112.4 (``scan_out[12]``)
====== ======== ============================ ============================

The session that writes the top's Liberty view at SS reports a setup slack
of -16.5 ps at ``scan_out[6]``, ``[7]`` and ``[35]`` in the functional mode
(paths from the chain ends in lane 4 through its ``scan_out`` pins). That
session reads the constraints before the parasitics, so the mean arrival
that sets the port budgets is taken from the clock tree without its wires.
It then counts the budgets from ``u_rx.cancel_i[1]``, one of the earliest
clk_core registers once the parasitics are in, so the required time comes
38.7 ps early. With the parasitics read first, the same session counts from
a register of the top's history unit of lane 1 and gives +22.2 ps. The
view's arcs do not depend on the port budgets, so the Liberty files are
not affected. ``make handoff-check`` times the scan outputs of both levels
in the ``shift`` mode at SS and FF in the integrator's way shown above,
and fails on any negative slack or on a scan output left untimed.

Estimates
~~~~~~~~~

The history SRAM has a typical-only timing model, which the constraints
derate by 10% at both corners, and no power model. Every figure that rests
on it is an estimate: the top's Liberty views at every corner, every path
of the top to or from an SRAM pin, and the top's power and static drop,
which count each SRAM at 2 mW. The lane holds no SRAM, and its views are
not estimates.

What the timing leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===========================================================
view            left out
=============== ===========================================================
Liberty         Paths inside the level, which the model reduces to its port
                arcs, clock tree paths and the clock's minimum period and
                pulse width. Each file is written for its corner alone,
                without driving cells on the clock ports, so the driver's
                delay is counted at the level above. Crosstalk is not in
                it.
SDC and SPEF    Crosstalk, which no sign-off check asks for. The shift
                mode's constraints time the scan shift only, not capture.
netlist         Timing of its own. The SRAM's timing is its typical view
                under the SDC's derates.
=============== ===========================================================

The Liberty views hold the delays of their clock-to-output arcs and clock
tree paths without the 5% derates, and their setup and hold checks with
them. A timer at the level above applies its own derates to the model's
delay arcs as cell delays, adds the pin capacitance of each output to its
load, and takes the earlier of the two clock-to-output arcs of a pin for
early paths and the later for late ones. Read that way, the top's Liberty
was compared with flat timing of both routed levels, without driving cells
on either side (run top_views_1, ``make handoff-liberty``):

========================================= ================= =================
figure of ``tusker_pcc``                  SS: Liberty,      FF: Liberty,
                                          flat (ps)         flat (ps)
========================================= ================= =================
setup ``rx_i[0]`` rise, clk_core          -244.0, -244.0    -152.7, -152.7
hold ``rx_valid`` fall, clk_core          335.4, 335.3      210.6, 210.6
setup ``ref_data[0]`` rise, clk_tx        478.7, 478.7      187.6, 187.6
hold ``ref_data[0]`` rise, clk_tx         -354.9, -354.9    -120.2, -120.2
setup ``ring_in_data[0]`` rise            425.7, 425.1      170.8, 170.5
hold ``ring_in_data[0]`` fall             72.8, 72.8        76.1, 76.1
clock to ``cancel_i[0]`` rise, late       688.2, 687.8      372.1, 371.9
clock to ``cancel_i[0]`` rise, early      599.2, 599.3      326.0, 326.1
clock to ``ring_out_data[0]`` rise, late  357.6, 357.6      208.9, 208.7
clk_core insertion, earliest register     391.8, 391.8      222.9, 222.9
clk_core insertion, latest register       521.7, 521.7      313.9, 313.9
========================================= ================= =================

Every figure agrees within 0.5 ps. The clock tree paths reach the lanes'
registers through the lane's view, so the latest register at FF is in a
lane. The lane's views agree as closely with timing of the routed lane
alone.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

=========================== ==============================================
target                      builds
=========================== ==============================================
``make signoff``            both levels from a clean checkout, each
                            through GDS and its views, then ``make
                            handoff`` and sign-off of both levels
``make lane-gds``,          the lane's GDS, and its LEF and Liberty at SS,
``make lane-views``         TT and FF (``flow/lane/views.tcl``)
``make top-gds``,           the top's GDS, and its LEF and Liberty
``make top-views``          (``flow/top/views.tcl``)
``make handoff``            the hand-off folder: the views above, the
                            netlists, both SPEF files, the SDC of each
                            level, mode and corner, the README and the
                            checksums
``make handoff-check``      the hand-off port slacks against sign-off's,
                            after a whole sign-off run of each level
                            (``make signoff`` runs it last), and the
                            scan outputs in shift from each level's
                            Liberty view
``make handoff-liberty``    the top's Liberty against flat timing
``make doc-pins``           the pin tables above, from the hand-off LEF
=========================== ==============================================

Release 1.1
-----------

Release 1.1 changes the function of the top level and nothing at its pins
(Tusker-PCC specification, Releases). An accepted receive sample whose I or
Q is -2048 or +2047 no longer adapts the lanes, and it sets
``rx_overload``, bit 3 of TOP_STATUS, which software clears by writing 1 to
that bit. ID reads 0x5043_4302. The other bits of TOP_STATUS stay
read-only, so a write of TOP_STATUS changes only bit 3, and software that
writes back a value it has read clears a set bit 3 with it. Software of
release 1.0 that writes TOP_STATUS should be checked for this.

Each clipped sample is left out of the adaptation, so a converter that
clips often slows it, and one held at full scale stops it, while the
cancelled output goes on as before. ``rx_overload`` shows such a period
without a core reset, which would clear every lane's coefficients. Software
reads the bit, clears it and reads it again later to see whether clipping
goes on.

No port, pin or constraint changes. The top's layout is the routed top of
release 1.0 with the ECO's cells added, and the lanes are those of release
1.0.

================================ ============================================
view                             in release 1.1
================================ ============================================
top GDS, netlist and SPEF        written again from the top's 1.1 layout
top LEF                          the same pins, outline and blockages
top Liberty, SS, TT and FF       written again from the top's 1.1 layout
SDC of both levels               the same constraints, modes and corners
lane GDS, LEF, Liberty, netlist  those of release 1.0, unchanged
and SPEF
================================ ============================================

Figures in these notes that name release 1.0 (clock arrivals, lane-gate
arrivals, static drop, chain lengths) are those of its build.

Release 1.2
-----------

Release 1.2 changes nothing at the pins, in the registers or in the
function of release 1.1 (Tusker-PCC specification, Releases). ID still
reads 0x5043_4302, and software of release 1.1 runs unchanged. The top is
laid out again within the same outline, pins, macro places, trunk and
lane-gate sites, and the lanes are those of release 1.0.

The top now stops the clocks of its own registers that serve only open
lanes, and each history SRAM is clocked only in the cycles of its accesses
(Tusker-PCC specification, Clock gates at the top). With every lane gate
closed, the standard cells draw less than half of release 1.1's idle
power. Every clk_tx register stands in one region of the spine below the
reference bus's pins, with a short clk_tx tree of its own, so the bus's
capture registers are clocked earlier and the bus needs far less hold
delay.

The figures below are of the release runs of 1.2 (the first, at commit
``65adb60``, and the one-piece run at ``3419194`` on the same layout gave
the same figures) and, for release 1.1, of its own release run (power at TT from ``make idle-ratio``, the clock means
from the hand-off SDC). SRAM power rests on the SRAM's typical-only view
and is an estimate.

=================================== =============== ===============
figure                              release 1.1     release 1.2
=================================== =============== ===============
standard cells, idle                14.395 mW       6.905 mW
top's own cells, idle               13.549 mW       6.058 mW
standard cells, full load           185.733 mW      185.385 mW
SRAMs, idle (estimate)              24.706 mW       1.031 mW
SRAMs, full load (estimate)         25.163 mW       6.051 mW
clk_tx mean at the port registers,  278.4 ps,       180.5 ps,
SS and FF                           180.5 ps        112.3 ps
clk_core mean at the top's port     494.4 ps,       467.4 ps,
registers, SS and FF                307.3 ps        299.0 ps
hold buffers on the reference bus   2,227           453
=================================== =============== ===============

The clk_tx budgets of the reference bus still count from the clk_tx pin,
and the hand-off SDC gives the new means as numbers, so a design above
the top reads them from there. The scan chains keep their ports, modes and
clocks. The flag flop of release 1.1 (``rx_overload``) is now a scan flop,
and placement stitched the top's clk_core segments at 93 or 94 flops.

================================ ============================================
view                             in release 1.2
================================ ============================================
top GDS, netlist and SPEF        written from the new layout of the top
top LEF                          the same pins, outline and blockages
top Liberty, SS, TT and FF       written from the new layout; the clock
                                 arrivals inside it and the reference bus's
                                 arcs change
SDC of the top                   the same constraints, modes and corners;
                                 the mean clock arrivals stated in them
                                 change
lane GDS, LEF, Liberty, netlist, those of release 1.0, unchanged
SPEF and SDC
================================ ============================================

Figures in the sections above that name release 1.0 (clock arrivals,
lane-gate arrivals, static drop, chain lengths) are those of its build.

Release 1.3
-----------

Release 1.3 changes nothing at the pins or in the registers of release
1.2, and ID still reads 0x5043_4302. Four details of the top level's
function change (Tusker-PCC specification, Releases), and software and
integrators must allow for them:

- The FIFO latency F is 5, or 6 at some clk_tx phases (6 or 7 before), so
  DELAY is the residual at the port less 5, and the shortest residual is
  25 samples (Reference and coarse delay).
- A slip of either clock by up to 3 sample periods loses no reference
  entry and sets no error. A larger slip can overflow or underflow the
  FIFO, and every overflow or underflow sets TOP_STATUS bit 2, however
  long the clock stops (Clocks).
- A history refills in 1,291 samples (2.35 us), 11 more than before, so a
  lane's active bit takes effect that much later after its gate opens or
  ``rst_tx_n`` is pulsed (Lane enable sequence).
- A lane gate reopens only after an even number of clk_core cycles closed,
  so a LANE_CLK_EN write can take one cycle longer to open it.

Both levels are laid out again within the same outlines, pins, macro
places, trunk and lane-gate sites, with spare cells designed in, so that a
fix found late can be made in the metal layers alone. Every view of both
levels is written again, and the constraints, modes and corners are those
of release 1.2.

Spare cells stand in groups of 17 cells of one mix (Tusker-PCC
specification, Spare cells). Every input of a spare is tied to its own
group's tie cells, every output is open, and the gates are dont_touch. The
spare flops are outside every scan chain, with their clock pins tied low.
A metal change connects a spare flop's clock pin to a leaf net of the tree
it joins.

============== ======== ==================================================
master         a group  use
============== ======== ==================================================
TIEHIx1        1        ties the NAND2 and NAND3 inputs high
TIELOx1        1        ties every other input low
INVx1          2        inversion, the select of the multiplexer
NAND2x1        1
NOR2x1         1
NAND3x1        1
NOR3x1         1
AO32x1         1        AND-OR term
OA211x2        1        OR-AND term
AO22x1         1        two-input multiplexer, with an inverter
XOR2xp5        1
XNOR2xp5       1
BUFx2          1
HB1xp67        1        hold delay
SDFHx1         2        the design's scan flop, used as a plain register
============== ======== ==================================================

The groups hold no clock gate, so a gating change is made as a data enable.
A spare is named ``spare_gNN_MEMBER`` (``spare_g07_nand3``), and each
group's tie nets ``spare_gNN_high`` and ``spare_gNN_low``. Every spare is
free at the release.

=================== ======== ======== ===============================================
level               groups   cells    where
=================== ======== ======== ===============================================
each lane           13       221      over the core; every cell of the lane within
                                      29.3 um of a group (25 um planned, which the
                                      fixed outline of the lane cannot hold)
top                 26       442      along the spine, seven in the west end and
                                      west strip, and 6 groups in the clk_tx region;
                                      every cell of the top within 23.7 um of a group
=================== ======== ======== ===============================================

The counts and distances are those of the whole run of commit
``5d34ced`` (run record Release 1.3: four repairs of the top level's
function), measured on the placed layouts; the release run will state its
own.

Each lane's ring node has at least eight spare flops within 25 um, and its
delay loop and NLMS control at least four. At the top the ring node has at
least eight within 30 um and the west-end receive and error logic at least
fourteen (seven groups, which a rebuild of the 1.1 change's cones was seen
to need), and each column tap's broadcast stage and the step normalizer at
least four. The
groups in the clk_tx region belong to its placement group, so a clk_tx
register built from them stays in the region. The spares add about 2 nW a
group of leakage at TT (50.8 nW at the top and 25.4 nW a lane in the
second development run), and are inside every power figure.

The ID register's revision byte, ID[7:0] = 0x02, comes from a pair of tie
cells for each bit, ``u_ring.u_metal_id.g_bit[N].u_high`` (TIEHIx1) and
``u_ring.u_metal_id.g_bit[N].u_low`` (TIELOx1), which stand beside the ring
node's read multiplexer. The bit's net joins the cell of its value, and the
other cell's output is open. A metal change that needs software to tell
the revision apart moves one short wire per changed bit from one tie output
to the other.

================================ ============================================
view                             in release 1.3
================================ ============================================
top and lane GDS, netlist, SPEF  written from the new layouts, with the
                                 spares and, at the top, the tie pairs
top and lane LEF                 the same pins, outline and blockages
top and lane Liberty, SS, TT, FF written from the new layouts; clock
                                 arrivals and arcs change
SDC of both levels               the same constraints, modes and corners;
                                 the mean clock arrivals stated in them
                                 change
================================ ============================================
