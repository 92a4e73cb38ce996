Release 1.3: spare cells and a metal-programmable revision byte
================================================================

Release 1.3 lays out both levels again from the 1.2 function with spare
cell groups designed in (Tusker-PCC specification, Spare cells), and takes
the ID register's revision byte from a tie pair per bit. The lane's RTL is
unchanged. The top's RTL changed only for the revision byte (commit
``d12283a``).

Expected figures
----------------

The figures below were written before the first full run of release 1.3,
from release 1.2's one-piece run (build of commit ``3419194``), the spare
plan and the cells' Liberty views. The goals of the release are held in the
top's sign-off configuration where sign-off measures the figure (the
cell area and the power at full load), and in the project's own scripts
otherwise: the spare check holds count, mix, reach and clusters, ``make
idle-ratio`` the top's own idle power and the standard cells' full-load
power, and ``make hold-padding`` the bus's hold buffers.

===================================== =============== ================= =================================
figure                                release 1.2     goal of 1.3       expected
===================================== =============== ================= =================================
spare groups, lane                    none            as planned        13 groups (221 cells, 28.1 um2),
                                                                        as many as 58% allows
spare groups, top                     none            as planned        28 to 32 groups (about 64 um2)
reach, top                            none            30 um             met
reach, lane                           none            25 um             not met within the budget: about
                                                                        30 um, reported as a shortfall
clusters, both levels                 none            as planned        met
utilization at the start, lane        57.7%           58%               58.0% with the spares
utilization at the start, top         52% (51.9%)     52%               52.0% with the spares, own cells
                                                                        about 51%
setup, lane (sign-off, SS)            +26.2 ps        met               +15 to +35 ps
hold, lane (sign-off, FF)             +10.0 ps        met               +8 to +13 ps
setup, top (sign-off, SS)             +45.0 ps        met               +20 to +50 ps
hold, top (sign-off, FF)              +13.1 ps        met               +8 to +15 ps
flat timing                           +19.5 / +13.7   no negative slack +10 to +30 ps setup, +8 to +15 ps
                                      ps                                hold
clk_core insertion, flat, SS          544.5 ps        at most 595 ps    540 to 560 ps
clk_core skew, flat, SS               88.2 ps         at most 100 ps    75 to 95 ps
lane-gate arrival spread              7.5 ps          within 30 ps      under 10 ps
idle-to-full ratio                    3.72%           at most 15%       3.6 to 3.9%
top's own idle power (TT)             6.058 mW        at most 8.0 mW    6.0 to 6.5 mW
standard cells, full load (TT)        185.385 mW      at most 187.239   184.5 to 186.5 mW
                                                      mW (+1%)
reference bus hold padding            453 cells       at most 557       400 to 550 cells
top's own cell area (sign-off)        4,315.5 um2     at most 4,540.97  4,380 to 4,420 um2: about 65 um2
                                                      um2               of spares and 0.7 um2 of tie pairs
power at full load (sign-off)         205.589 mW      at most 207.645   204 to 207 mW
spares' leakage, TT                   none            reported          about 0.9 nW a group: some 12 nW
                                                                        at the top and 12 nW a lane
===================================== =============== ================= =================================

The spares' leakage is taken from the TT Liberty views averaged over their
states, 937.9 pW a group (12.9 nW at SS); a tied spare sits in one state,
so the run's figure can differ by some tens of percent, which leaves it
negligible beside every power figure. The power figures through the SRAM
rest on its typical-only view and are estimates.

Development of the layouts
--------------------------

The spare plan and the layout of both levels were developed on builds of
the commits between ``ecb6cb8`` and ``3133cd7``. Each finding below
changed the plan or the flow, in its own commit, before the whole run.

================================= ======================================= ==========================================
finding                           cause                                   change
================================= ======================================= ==========================================
top placement -173.7 ps after     rst_core_n's bound runs through the     a second round of repair where the first
repair, with and without spares   scan bypass into reset terms that       leaves setup misses (``629b2f1``): +0.5 ps
                                  synthesis merged six levels deep into
                                  the step normalizer
flat skew 118.6 ps, port skew     six cover groups in the free rows       no groups in the rows within 2 um of the
60.0 ps at                        beside the clk_tx region lengthened     region, and the region's groups serve the
``u_bcast.lane_step_valid[5]``    the leaf clock nets there from 54 to    cells around it (``cfdd6bc``): 92.1 ps
                                  71 um
top slew 0.578 ns, 24.4 fF at a   legalization put the buffer 92 um from  repair_design with 20% margins after the
hold buffer                       its load in the full rows beside the    ECO stage's hold repair (``3e87923``)
                                  region
lane slew 0.339 ns at 13 pins     the scan enable tree is constant under  the tree repaired with scan_en and
                                  the functional constraints, so the      test_mode free, as at the top
                                  flow saw no slew; an INVx1 under        (``68560fe``)
                                  twelve inverters
flat skew 109.3 ps with the new   routing slowed column 1's leaf tree     a late column tree's RVT buffers swapped
lane's views                      by 37 ps over its estimate              to LVT in the ECO stage (``dfdbaa1``):
                                                                          87.4 ps
crossings failed at rst_ring_n    the stitch ended chain 48's top         the ring reset's lane and node stages
                                  segment on ``u_reset.ring_lane_q[0]``   kept off a segment's end (``dbab040``)
scan-shift-top-bad passed a       its break took the first scan flop,     the break takes the first chained flop
broken copy                       now a spare flop on no chain            (``dbab040``)
rehearsal short of spares at      four groups within 30 um of the 1.1     14 spare flops (seven groups) for the
30 um                             cones, which took 43 spares of six      west-end cluster (``3133cd7``)
================================= ======================================= ==========================================

The top's placement was also tried with the spares left out (same
netlist and lane views): flat skew 92.3 ps, against 109.3 ps with them
before the clock swap. The column trees next to the clk_tx region are the
part of the top that the spares' extra cells in the spine disturb most.

Metal-only rehearsal
--------------------

``make rehearsal`` ran on a copy of the routed top of the build of commit
``3133cd7`` (3 min 19 s), and ``make rehearsal-signoff`` judged the
result. On the build of ``5d9b025``, the development whole run's layout,
it first missed setup and passed after the mapping changes below. The
base for the cone comparison is the 1.3 RTL with the 1.1 change taken out
(``flow/rehearsal/base.patch``); its synthesis against the 1.3 one found
exactly the three endpoints of the 1.1 change, and 25 gates of the changed
netlist in their cones. Those cones were mapped onto
spare masters alone and built from spares within 30 um of the cones'
centre (18.1, 117.5), where seven groups stand. The new logic feeds the
same registers, and ``spare_g00_flop_b`` stands in for ``rx_overload``;
the original cone gates and flop are left without those loads, in place.

===================================== ========================================================
figure                                rehearsal
===================================== ========================================================
spares used                           42 of the 442 at the top (41 gates and one flop)
cells added, removed, moved, resized  0, 0, 0, 0
nets touched                          116 (wires removed from 74), 121 rerouted by the
                                      layout comparison: 42 new, 74 with changed pins, 5
                                      moved aside by the router
router violations, DRC, antennas      0, 0, 0
layers touched                        M1 to M7 and V1 to V6 (M1 only where pins are reached);
                                      M8, M9, every cell and the supply nets unchanged
spare flop's clock                    ``clknet_leaf_5_clk_local_west_3_net``, 29 sinks
                                      before (the fullest leaf has 32), its buffer 0.7 um
                                      away
===================================== ========================================================

The rebuilt paths' worst slack, against the same endpoints in the base
(the flow's extraction, one corner a session):

======================================= ==================== ====================
endpoint                                SS setup (base)      FF hold (base)
======================================= ==================== ====================
``u_bcast.west_error_valid/D``          +89.6 ps (+273.7)    +85.0 ps (+66.8)
``u_ring.u_core.ack_rdata[3]/D``        +47.0 ps (+185.0)    +84.8 ps (+39.0)
spare flop's D (base: ``rx_overload``)  +70.6 ps (+319.5)    +87.6 ps (+48.8)
paths from the spare flop               +271.5 ps (+559.3)   +99.2 ps (+46.5)
======================================= ==================== ====================

Each rebuilt path meets setup by at least 47 ps at SS, through cones of
three-input and AND-OR gates spread over the west end's groups, which is
what review finding R24 asked to be shown. The design's worst slack is
that of the base in both sessions.

On the first 1.3 top the same rehearsal fell short at 30 um: four groups
stood within reach, and the cones needed seven AO22, seven NOR3 and six
OA211 gates among others. At 45 um it took 43 spares from six groups and
used up six of the gate masters there. The plan therefore gives the west
end seven groups (commit ``3133cd7``). ``make rehearsal-bad`` showed both
failure exits of the scripts: with every spare flop taken, the mapping
stopped with ``rehearsal: no free SDFHx1_ASAP7_75t_R spare within 30 um of
18.1 117.5 for u_ring.rx_overload$_SDFFE_PP0P_``, and the change applied a
second time stopped with ``rehearsal: spare spare_g05_nor3 is in use``.

``make rehearsal-signoff`` on the 3133cd7 layout passed equivalence (every
register proved), frozen base layers, routing, slack, electrical, corners,
parasitics, constrained, exceptions and sdc, and failed clocks on the
base's own port skew (``u_summer.gen_column[2].stage_q[0]``, 50.2 ps
against 45.5), a chain that the stitching started on a gated flop; commit
``31da65d`` starts such chains on an ungated flop.

Rebuilt read-out on the 5d9b025 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layout of ``5d9b025`` the scripts of ``3133cd7`` used 40 spares
and routed cleanly, but the rebuilt read-out into
``u_ring.u_core.ack_rdata[3]`` missed setup by 451.7 ps at SS (the base
+193.3 ps). Equivalence passed, and slack and electrical failed in the
scratch sign-off on the same net.

The mapping walked each changed register's cone back to the first nets
whose function the base also has. Synthesis had folded the TOP_STATUS
term into one OA332 gate together with the DELTA and lane-state terms of
bit 3, so no net of the read-out near the ring node matched the base, and
the walk copied the whole multiplexer of bit 3 down to the registers. It
then took lane 3's gate state in the polarity that the layout holds only
at column 3 (``_22680_``), because a complement was always preferred to a
spare inverter, and it measured each copy by its driver. The true polarity
reaches the ring node on ``net2407``, whose driver stands 75 um east but
whose load is the read-out's own gate.

The mapping was changed in commit ``885370e``:

- A net that the base lacks is kept as an input of the rebuilt cone when
  it reads no register or port beyond those that the changed register
  reads in the base. The read-out of bit 3 is then cut at the ring node's
  OA331 stage (``_18502_``, the terms of addresses 0, 1, 2, 4 and 7), and
  only the OA332 term, the stage after it and the output gate are built
  from spares. The overload decode reads the receive registers, which the
  error-valid register does not read in the base, so it is still rebuilt.
- Each copy of an input is measured to the nearest pin of its net, where
  the router joins it, and each spare takes the copy nearest to it.
- A complement is used only within the reach of the cones' centre, and a
  spare inverter otherwise.
- The spare assignment charges every connection past the reach less 3 um.

Commit ``37e3e62`` makes the change on the database stop when any pin
that it connects lies farther than the spare plan's top reach (30 um,
read from the plan) from the nearest other pin of its net, and names each
such net. Commit ``1dc8f99`` stops the step before extraction when the
route leaves violations, markers or antenna nets, and removes the retry
after a pin without an access point (DRT-1231). That retry never ran on
either layout, no input could be made to need it without a contrived
blocked pin, and it keyed on the router's message text. A route that stops
now ends the step with the router's message.

``make rehearsal`` on a copy of the routed top of the build of ``5d9b025``
(commit ``1dc8f99``, 2 min 38 s) gave the figures below, against those of
the scripts of ``3133cd7`` on the same layout:

===================================== ==================== ====================
figure                                before               after
===================================== ==================== ====================
gates of the changed netlist rebuilt  25                   22
spares used                           40                   36 of 442 (35 gates,
                                                           one flop), groups
                                                           g00 to g03 and g05
                                                           to g07
longest new connection                380 um               26.8 um (reach 30 um)
nets touched (wires removed)          110 (70)             98 (62)
nets rerouted by the layout           135 (40 new, 70      105 (36 new, 62 with
comparison                            with changed pins,   changed pins, 7 moved
                                      25 moved aside)      aside)
router violations, DRC, antennas      0, 0, 0              0, 0, 0
cells added, removed, moved, resized  0, 0, 0, 0           0, 0, 0, 0
layers touched                        M1 to M7, V1 to V6   M1 to M7, V1 to V6
                                                           (M7 9 pieces added)
===================================== ==================== ====================

The spare flop joins ``clknet_leaf_8_clk_local_west_3_net`` (25 sinks
before, the fullest leaf has 32), whose buffer is 13.7 um away. M8, M9,
every cell and the supply nets are unchanged.

The rebuilt paths against the same endpoints of the base, in the flow's
extraction with one corner a session:

======================================= ================ ================ ================ ================
endpoint                                SS setup (base)  SS hold (base)   FF setup (base)  FF hold (base)
======================================= ================ ================ ================ ================
``u_bcast.west_error_valid/D``          +103.0 (+155.8)  +186.4 (+147.3)  +399.0 (+422.8)  +85.8 (+66.1)
``u_ring.u_core.ack_rdata[3]/D``        +136.1 (+193.3)  +167.5 (+94.4)   +488.0 (+514.6)  +73.6 (+39.2)
spare flop's D (base: ``rx_overload``)  +121.4 (+156.2)  +92.5 (+113.7)   +410.2 (+423.1)  +41.5 (+49.5)
paths from the spare flop               +510.2 (+512.8)  +119.9 (+113.7)  +708.9 (+713.4)  +50.6 (+49.5)
======================================= ================ ================ ================ ================

Slacks are in ps. The read-out's worst path now runs from lane 3's gate
register through its four existing buffers and three spares::

    966.3 v rebuffer2407/Y (BUFx2_ASAP7_75t_SL)
   1059.4 v spare_g02_oa211/Y (OA211x2_ASAP7_75t_R)
   1116.7 v spare_g00_mux/Y (AO22x1_ASAP7_75t_R)
   1149.5 ^ spare_g00_nand2/Y (NAND2x1_ASAP7_75t_R)
   1150.1 ^ u_ring.u_core.ack_rdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    136.1   slack (MET)

The design's worst slack in these sessions is the base's own, -15.6 ps at
SS in the base and -15.3 ps with the change, on no rebuilt path. It comes
from the flow's extraction, and sign-off's own extraction passes the slack
item (below).

``make rehearsal-bad`` failed as intended at each of its four exits:

- With every spare flop taken in a copy of the netlist, the mapping
  stopped with ``rehearsal: no free SDFHx1_ASAP7_75t_R spare within 30 um
  of 22.2 117.5 for u_ring.rx_overload$_SDFFE_PP0P_``.
- Applied to the changed layout, the change stopped with ``rehearsal:
  spare spare_g07_ao32 is in use (A1 on _00583_)``.
- With a reach of 1 um it listed 101 connections, the first ``rehearsal:
  net _00583_ reaches spare_g07_ao32/A1 over 7.9 um from its nearest pin,
  beyond the reach of 1 um``, and stopped.
- On a copy of the routed top that ``flow/rehearsal/break.tcl`` shorts
  with an M2 square at the east end (456.3, 120.0), the router left 21
  violations and the step stopped with ``rehearsal: the change is not
  metal-only or not clean``.

``make rehearsal-signoff`` on this change (signoff 1.6d, ``-j 4``, 12 min
47 s) gave::

    PASS  frozen       1 of 1 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  routing      6 of 6 items passed, 426 s
    PASS  electrical   13 of 13 items passed, 426 s
    PASS  slack        42 of 42 items passed, 427 s
    FAIL  clocks       21 of 22 items passed, 759 s
            fail port_skew/func/SS/clk_core: 0.0467 ns (at most 0.04545), u_fifo.rd_data[119]$_DFFE_PP_/CLK at 0.5145, mean 0.4678; 1 of 93 port registers over
    SIGNOFF FAIL tusker_pcc_rehearsal (not signed off): 10 passed; failed: clocks; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Parasitics, corners, constrained, exceptions and sdc passed as well. The
one failure is the base's own port skew at ``u_fifo.rd_data[119]``, which
the top's sign-off of the development whole run also failed (46.8 ps). The
change touches no clock net of a port register, so every check that
judges the change itself passed on the 1.3 layout.

The changed scripts ran on the 5d9b025 layout only, not again on that of
``3133cd7``, and the rebuilt cones were not simulated, since equivalence
covers their function. A kept net's pins can include a gate of the
original change that a layout of the base would not have (``net2407`` ends
at the original OA332), so a connection of a real metal change can come
out somewhat longer than here. No route that stops on a pin without an
access point was seen on either layout.

Development whole run
---------------------

One ``make signoff`` (without the release bars) ran on the build of
commit ``5d9b025`` from 17:32 UTC, with CI's clean-clone run beside it for
part of the time. It is a development run, not the release run: the
release run, from a clean clone with an empty build folder, has not been
made.

The lane gave SIGNOFF PASS (29 checks, 4,371 s; excerpt
``runs/excerpts/pcc_lane_signoff_10.txt``). The top's sign-off and the own
checks gave:

===================================== =============== ================= =============================
figure                                release 1.2     goal of 1.3       development run of 1.3
===================================== =============== ================= =============================
spare groups, lane                    none            as planned        13 (221 cells, 28.1 um2)
spare groups, top                     none            as planned        26 (442 cells, 56.1 um2), 6
                                                                        in the clk_tx region
reach over the row samples, top       none            30 um             24.3 um, met
reach over the row samples, lane      none            25 um             27.9 um (30.9 um with the
                                                                        margin), a shortfall
utilization at the start, lane        57.7%           58%               57.65% without, 57.98% with
utilization at the start, top         51.9%           52%               51.10% without, 51.92% with
setup, lane (sign-off, SS)            +26.2 ps        met               +33.0 ps
hold, lane (sign-off, FF)             +10.0 ps        met               +9.5 ps
lane power (sign-off)                 21.0 mW                           21.057 mW
lane cell area (sign-off)             5,225 um2                         5,279.2 um2
flat timing, SS func                  +19.5 ps        no negative slack -0.5 ps, missed
flat timing, FF func hold             +13.7 ps        no negative slack +13.5 ps
clk_core insertion, flat, SS          544.5 ps        at most 595 ps    554.1 ps
clk_core skew, flat, SS               88.2 ps         at most 100 ps    98.0 ps
lane-gate arrival spread              7.5 ps          within 30 ps      10.2 ps
SLVT share, top's own / chip          11.2% / 10.3%   at most 32%       7.6% / 10.9%
idle-to-full ratio                    3.72%           at most 15%       3.76%
top's own idle power (TT)             6.058 mW        at most 8.0 mW    6.109 mW
standard cells, full load (TT)        185.385 mW      at most 187.239   186.492 mW (+0.6%)
SRAMs, idle and full (estimate)       1.031, 6.051 mW reported          1.031, 6.052 mW
reference bus hold padding            453 cells       at most 557       719 cells, missed
top's own cell area (own count)       4,315.5 um2     at most 4,540.97  4,384.8 um2
===================================== =============== ================= =============================

The spare checks (``make check-spares-lane`` and ``check-spares-top``, on
the lane's placed database and the top's database with the chains) found
no fault, and each bad case failed as intended:

================================ ========================================= =========================================
item                             lane                                      top
================================ ========================================= =========================================
groups, cells                    13, 221                                   26, 442
farthest cell of own logic       29.3 um (held to the stage's 30.9 um)     25.0 um (30 um)
clusters, spare flops / needed   ring node 8/8, delay loop 8/4, NLMS       ring node 14/8, west end 14/14, column
                                 control 4/4                               taps 6/4, 4/4, 4/4, 4/4, step 4/4
tied inputs, open outputs        507, 195                                  1,014, 390
dont_touch                       195 gates, 26 flops free                  390 gates, 52 flops free
clk_tx region                                                              6 groups in its group, 20 outside
chains traced, no spare on one   5,196 flops                               6,344 flops
revision byte                                                              0x02 from 8 tie pairs, 0.7 um apart at
                                                                           most, 1.1 um from their loads
================================ ========================================= =========================================

The top's sign-off had not ended when this record was written (19:43 UTC;
excerpt ``runs/excerpts/tusker_pcc_signoff_8.txt``). Of its checks so far,
lock, placement, grid, size, design, structure, electrical, parasitics,
slack, corners, rtl, equiv, crossings (13 items, with the ring reset's
stages off the segment ends), bench, macros, lvs, coverage, routing,
exceptions, constrained, sdc, power, gatesim and ir passed, and clocks
failed on one port register: ``u_fifo.rd_data[119]`` is clocked 46.8 ps
after the port registers' mean at SS, against 45.5 ps, one of the FIFO's
read registers in the rows beside the clk_tx region. drc, mutants, faults,
goals, levels and record were not seen. The record is expected to fail
until ``runs/signoff.csv`` is renewed from the 1.3 layout, since it still
holds release 1.2's figures.

Two goals of the specification's targets were missed in this run. Flat
timing at SS misses by 0.5 ps on ``u_summer.gen_column[1].stage_q[0]`` to
``u_summer.pair_q[0][18]``, the summer's pair stage, whose capture clock
comes from the spine gate's tree and whose D pin carries hold buffers
against the fast corner (sign-off's own extraction passes every slack
item of the top). The reference bus takes 719 hold buffers against the
goal of 557 (release 1.2: 453); the route step's hold repair inserted 2,477
buffers in all and the routed ECO 714. Neither cause, nor that of the port
skew above, is yet traced to the spares, and all three stay open for the
release run.

Causes of the development run's misses
--------------------------------------

The three misses of the development run were traced on its layout (build
of ``5d9b025``) against release 1.2's (build of ``3419194``), in sessions
with the flow's extraction, then fixed in the top's route step and routed
ECO and judged on the same clock trees routed again (scratch builds, with
sign-off's timing checks and the project's flat checks on the result).

Port skew. ``u_fifo.rd_data[119]`` is the first register of scan chain 33,
so its scan input is a port path and sign-off holds its clock within 5% of
the period around the mean. It stands in the row just above the clk_tx
region, at the far end of column 1's leaf tree (the tap, four chain stages,
then three levels), whose leaf buffer came out at 542.6 ps and the level
above it at 505.1 ps at SS. In release 1.2 the same register stood in the
row just below the region and was clocked 10 ps earlier. The tree itself
was built alike in both releases. Swapping the late leaves to LVT was
tried first and fell short: the register was still 52.6 ps after the mean
in the flow's extraction. The routed ECO now moves each register that a
data port reaches through buffers alone, or that drives an output so, and
that comes over 40 ps after the mean, from its leaf buffer to the net that
drives that buffer, unless that net comes before the top's earliest
register. Without that guard one chain's register came 7.6 ps before the
earliest and took flat skew to 100.2 ps.

Flat timing. On ``u_summer.gen_column[1].stage_q[0]`` to
``u_summer.pair_q[0][18]`` neither the capture clock (442 ps at SS from the
spine gate's tree, 446 ps in 1.2) nor the placement (the pair stage beside
columns 0 and 1 in both) had changed. The data path took 745 ps from the
launch clock to the adder's last output, against 649 ps in 1.2, because
the 1.3 netlist ends that adder in a longer carry chain. Three hold cells on
the D pin added 114 ps at SS, one from each of the tree step, the route
step and the ECO, and the path's hold slack at FF ended at 38.7 ps where 15
ps were asked: the route step's and the ECO's repairs had padded an end
that already met the margin. The same default padding explains the bus.

Reference bus. The clk_tx insertion at the capture registers at FF was
78.5 ps on average (81.2 ps in 1.2), the registers stood 0.5 um closer to
the middle of the spine, and the six spare groups in the clk_tx region
(102 cells, 12.9 um2) left the region's own registers where they were. The
padding came from the route step's hold repair: on global routes it left
the bus at a hold slack of 30.9 ps at the least and 62.1 ps at the median
(1.2: 22.4 and 38.1 ps) where 15 ps were asked, with 341 BUFx2 and BUFx4
cells beside 378 HB4xp67 (1.2: 86 beside 367). The layout tool pads ends
that meet the margin narrowly unless told otherwise, and did so more in
1.3. Told to pad only the ends that miss it, the same repair gave the bus
384 cells.

Fixes:

* Hold repair in the route step and the routed ECO pads only the ends that
  miss the margin (an option set in the tool's hook).
* The ECO sizes and swaps the threshold voltage of the paths that its hold
  cells slowed, with the bus held.
* Late port registers move one level up their leaf tree, as above.
* The cancel outputs get the input ports' 20 ps of hold margin in repair.
  Flat timing at FF had missed by 1.0 ps at ``cancel_q[4]`` in one trial,
  after the reference register of the port budgets had moved to another
  tap.

===================================== ================== =====================
figure                                development run    same trees, fixed
===================================== ================== =====================
port skew, clk_core (sign-off, SS)    46.8 ps, missed    26.6 ps
setup, top (sign-off, SS)             +14.4 ps           +19.4 ps
hold, top (sign-off, FF)              +26.2 ps           +9.8 ps
flat setup, SS func                   -0.5 ps, missed    +12.2 ps
pair stage path, SS (flow)            -0.5 ps            +26.0 ps
flat hold, FF func                    +13.5 ps           +11.4 ps
clk_core skew, flat, SS               98.0 ps            96.1 ps
clk_core insertion, flat, SS          554.1 ps           548.5 ps
lane-gate arrival spread              10.2 ps            5.2 ps
reference bus hold cells              719, missed        395
bus hold slack at FF (flow), least    17.6 ps            13.6 ps
and median                            67.3 ps            34.7 ps
===================================== ================== =====================

Two aims of the release were not reached on these trees. Flat skew is
96.1 ps against the 95 ps aimed at: its earliest registers are those
behind u_hist_0's packer gate (452.5 ps), whose chain of stages is set at
the tree step in steps of about 28 ps, and its latest are lane 5's flops.
The hold slack of the top at sign-off fell from 26.2 to 9.8 ps, because
ends are no longer padded past the margin.

The scan outputs. After the fixes the flat setup slack out of the lanes
sits at lane 4's ``scan_out[6]`` (+13.4 ps on these trees, +9.8 ps in the
development run, +34.0 ps in release 1.2). Inside the 1.3 lane that chain's
last register drives the port through an RVT INVx1 on 9.8 fF, some 25 ps
slower than in 1.2, while the lane's own 430 ps budget leaves 106 ps to
spare, because the budget assumes a register of the top about 30 um away
and not the top's output port. Its flat slack also moves with the register
that the port budgets take as their reference (+5.0 to +13.4 ps in the
trials). A lane route step that timed the scan outputs against 560 ps made
that path 154 ps faster in a scratch lane, but the new lane views moved the
top's timing-driven placement, and its column trees came out up to 121 ps
after the mean after routing. That change was set aside for this release
and stays open.

Second placement repair round. The scan bypass of each reset synchronizer
is one OA222 cell. Its third term (the pin or the synchronizer's output)
is redundant, and synthesis adds it for a glitch-free form near registers
with an asynchronous set, so case analysis on test_mode blocks the first
term but not the third, and ``rst_core_n`` reaches 944 endpoints in the
function mode through that input (941 of them through it alone). No
setting of the synthesis script removed the term: barring OA222 moved it
into AO222 or AND2 and AO21 cells, and the kit has no multiplexer cell to
keep whole. Keeping the bypass as one cell would take an instance in the
RTL, which this release does not change. On the current netlist the first
round of repair leaves -102.7 ps on ``u_summer.gen_column[3].stage_q[0]``
to ``u_summer.pair_q[1][18]``, not on a reset path: the placer spreads pair
stage 1's registers from 28 to 287 um along the spine, away from columns 2
and 3 at 288 to 379 um, and the second round closes it (+28.8 ps).

The path lines of the ECO script of release 1.1 and the gate report took the
first path that an unsorted query returned for a pin, which for a register
that a reset port also reaches is the reset's path. Both scripts now sort
by slack; the affected figures are listed in the ECO's run record (Path
lines read again).

Rehearsal on the fixed layout
-----------------------------

``make rehearsal``, ``rehearsal-bad`` and ``rehearsal-signoff`` ran on a
copy of the fixed top (the trees of the development run routed again with
the scripts of ``4892243``, whose final DEF equals that of the second
development run below). The mapping was that of the rebuilt read-out
above. It used 36 spares of groups g00 to g03 and g05 to g07, added,
removed, moved or resized no cell, rerouted 101 nets (36 new, 62 with
changed pins, 3 moved aside) with no router violation, and touched M1 to
M7 and V1 to V6, M8, M9, the cells and the supply nets unchanged. Its
longest new connection is 26.8 um, within the reach of 30 um.

========================================= ================= ================= ================= =================
endpoint                                  SS setup (base)   SS hold (base)    FF setup (base)   FF hold (base)
========================================= ================= ================= ================= =================
``u_bcast.west_error_valid`` D            +104.1 (+155.8)   +183.9 (+146.7)   +398.5 (+422.5)   +84.9 (+66.0)
``u_ring.u_core.ack_rdata[3]`` D          +147.3 (+198.7)   +166.3 (+95.2)    +491.2 (+515.7)   +73.0 (+39.4)
spare flop D (base: ``rx_overload``)      +121.1 (+156.3)   +92.0 (+113.5)    +409.2 (+422.8)   +41.4 (+49.5)
paths from the spare flop                 +513.0 (+582.1)   +118.8 (+113.5)   +710.1 (+743.7)   +50.1 (+44.3)
========================================= ================= ================= ================= =================

The four bad cases of ``make rehearsal-bad`` each failed as intended (no
free spare flop within 30 um, a spare already in use, 101 connections
beyond a reach of 1 um, and 21 router violations left on the copy with a
short). The scratch sign-off passed equivalence, frozen base layers,
routing and every timing check (11 checks, ``SIGNOFF PARTIAL`` by its
``--only``): setup +18.3 ps and hold +9.8 ps over the whole changed top.

Second development run
----------------------

One ``make signoff`` (without the release bars) ran from a clean clone of
``4892243`` with an empty build folder, from 21:29 UTC. Its top's record
was renewed from the same layout while the lane's sign-off ran, and the
clone took that one commit (``b7a87e4``, ``runs/signoff.csv`` alone)
before the top's sign-off began. The top's final DEF equals that of the
scratch build above, and the lane's that of the first development run. It
is a development run, not the release run.

Both levels gave SIGNOFF PASS: the lane with 28 checks (3,143 s) and the
top with 30 checks (3,776 s), lock not applicable in a clone outside the
project's folder (excerpts ``runs/excerpts/pcc_lane_signoff_11.txt``,
``tusker_pcc_signoff_9.txt`` and ``make_signoff_5.txt``). Every own check
passed and each failed on its bad input.

===================================== =============== ================= =============================
figure                                release 1.2     goal of 1.3       second development run of 1.3
===================================== =============== ================= =============================
setup, lane (sign-off, SS)            +26.2 ps        met               +33.0 ps
hold, lane (sign-off, FF)             +10.0 ps        met               +9.5 ps
setup, top (sign-off, SS)             +45.0 ps        met               +19.4 ps
hold, top (sign-off, FF)              +13.1 ps        met               +9.8 ps
port skew, clk_core (sign-off, SS)    reported        at most 45.5 ps   26.6 ps
flat timing, SS func setup            +19.5 ps        no negative slack +12.2 ps
flat timing, FF func hold             +13.7 ps        no negative slack +11.4 ps
clk_core insertion, flat, SS          544.5 ps        at most 595 ps    548.5 ps
clk_core skew, flat, SS               88.2 ps         at most 100 ps    96.1 ps
lane-gate arrival spread              7.5 ps          within 30 ps      5.2 ps
SLVT share, lane / top's own / chip   10.3 / 11.2 /   at most 32%       11.2 / 8.2 / 10.9%
                                      10.3%
idle-to-full ratio                    3.72%           at most 15%       3.69%
top's own idle power (TT)             6.058 mW        at most 8.0 mW    5.960 mW
standard cells, full load (TT)        185.385 mW      at most 187.239   186.214 mW
SRAMs, idle and full (estimate)       1.031, 6.051 mW reported          1.031, 6.054 mW
reference bus hold padding            453 cells       at most 557       395 cells
top's own cell area (sign-off)        4,315.5 um2     at most 4,540.97  4,215.6 um2
power at full load (sign-off)         205.589 mW      at most 207.645   206.39 mW
lane cell area, power (sign-off)      5,225 um2,                        5,279.2 um2, 21.057 mW
                                      21.0 mW
spares' leakage (TT)                  none            reported          50.8 nW at the top, 25.4 nW
                                                                        a lane
===================================== =============== ================= =============================

The spares' leakage was summed over the spare instances of each routed
database with the TT Liberty views and no activity, in a session outside
the flow. It is about 2 nW a group, twice the expected figure, which took
the views' average over fewer states, and stays negligible beside every
power figure. The revision byte's 16 tie cells add 0.02 nW. The power
figures through the SRAM rest on its typical-only view and are estimates.

The spare checks found no fault at either level. At the top 26 groups
(442 cells) cover the own logic within 25.0 um, the clusters hold 14, 14,
6, 4, 4, 4 and 4 spare flops where 8, 14 and 4 each are needed, and six
groups stand in the clk_tx region's group. In the lane 13 groups (221
cells) cover it within 29.3 um, held to the spare stage's 30.9 um, which
stays a shortfall against the planned 25 um.

============================================ ========
step                                         time (s)
============================================ ========
lane, synthesis to views                     147
top, synthesis to views                      348
hand-off views                               769
lane sign-off                                3,143
top sign-off, beside the own checks          3,776
own checks, each with its bad case           1,789
hand-off checks and their bad case           379
whole run                                    7,445
============================================ ========

Against the expected figures, the top's setup (+19.4 ps) is at the low end
of the range and its hold (+9.8 ps) within it, the bus padding (395 cells)
under it, and the cell area (4,215.6 um2) below it, because the top carries
some 330 fewer hold cells than release 1.2's.
