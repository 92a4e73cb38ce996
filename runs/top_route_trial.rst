Top level clock trees and routing trial
=======================================

The back end of the top level (scan chains, leaf clock trees, routing,
fill, GDS merge and a first sign-off of timing and layout) was tried on the
placed top of run 12, on the routed lane's views. The placed database was copied to ``build/top_be`` and every step
ran with ``TOP_BUILD`` set to the copy, on 4 threads. The placed top as the
floorplan builds it does not route clean: the SRAMs' pins cannot be reached
and the ring hop on the east edge has no room. The timing and sign-off
figures below are therefore from a copy of the floorplan with both mended,
as described under Floorplan faults.

Steps
-----

================= ============================= ==================================================
target            script                        reads and writes (defaults in ``TOP_BUILD``)
================= ============================= ==================================================
``top-scan``      ``flow/top/scan_stitch.tcl``  ``placed.odb`` to ``scan.odb`` (``TOP_PLACED_DB``,
                                                ``TOP_SCAN_DB``), chain lengths to
                                                ``scan_chains.txt``
``top-cts``       ``flow/top/cts.tcl``          ``scan.odb`` to ``cts.odb`` (``TOP_CTS_DB``)
``top-route``     ``flow/top/route.tcl``        ``cts.odb`` to ``routed.odb`` (``TOP_ROUTED_DB``)
``top-finish``    ``flow/top/finish.tcl``       ``routed.odb`` to ``final.odb``, ``final.def``,
                                                ``final.v`` and ``final.spef`` (``TOP_FINAL_DB``,
                                                ``TOP_FINAL_DEF``, ``TOP_FINAL_NETLIST``,
                                                ``TOP_FINAL_SPEF``)
``top-gds``       ``scripts/merge_gds.py``      ``final.def``, the kit's cells and the lanes'
                                                ``final.gds`` to ``final.gds``
================= ============================= ==================================================

The clock, routing and finish steps load the slow and fast libraries
together (``flow/top/corners.tcl``), the lane's SS and FF views among them.
``flow/top/clock_report.tcl`` prints the arrivals at the lane gates, the
lanes' clock pins, the SRAMs' clock pins and the top's registers. The GDS
merge reads the lanes' layout beside the kit's cells and leaves the
SRAMs, which have no layout, as empty cells.

On 4 threads the trial floorplan took 2 s, placement 5 s, the chains 1 s,
the trees and their repair 28 s, routing 61 to 83 s (16 s of it in the
detailed router), fill and checks 6 to 9 s and the GDS 5 s.

Scan chains
-----------

Each clk_core chain starts with a segment of the top's own flops, cut into
the net between the scan input (with its port buffers) and the first lane,
and then runs through the lanes in ring order. The top's 4,431 clk_core
flops are cut into 48 groups of equal count from west to east, and each
group is taken in columns of 16 flops, up and down in turn. The clk_ring
chain takes the top's 92 ring flops the same way. No segment ends on a
synchronizer's first stage, and the dead drivers of ``scan_out[49]`` and
``scan_out[50]`` are removed.

============== ========== ============== ============
chains         top flops  lane flops     total
============== ========== ============== ============
0 to 47        92 to 93   8 x 106 to 107 940 to 949
48 (clk_ring)  92         8 x 89         804
49, 50         875, 875                  875, 875
============== ========== ============== ============

The lane's counts are those of its own stitching.

The first stitch took the clk_tx flops by place alone. The FIFO's eight
entries are clocked through gates of their own whose branches are not
balanced against each other or against the input registers, so nearly
every hop crossed branches and needed hold buffers on the scan input: the
trial ended with 9,710 hold buffers, 1,184 chains of them on FIFO scan
inputs. The clk_tx chains now take the nine branches one after another,
which left 6,907 hold buffers in all, and 7,311 in the final trial.

Clock trees
-----------

The leaf trees are built on the five chain roots with RVT buffers and
skew bounded at 30 ps. clk_tx, clk_ring and the nets behind the eight FIFO
gates get trees of their own with SLVT buffers, because the reference bus
is timed from the clk_tx pin and every picosecond of that tree is hold
delay at its capture registers. Without them in the list the tree builder
left clk_tx and clk_ring unbuffered (hold -3.5 ns). The SRAMs' clock pins
are taken off before the trees, and each is then driven by a buffer of its
own from the level above the leaf buffer nearest its pin. The SDC is read
again with ``::clock_tree_built`` set before repair. The trees of
``scan_en`` and ``test_mode`` are repaired with both left free, after the
trees and again on global routes, because the functional SDC holds them
constant and sign-off found 80 scan-enable pins over the slew limit
without it.

Arrivals at the slow corner, after the trees on placement parasitics and
after routing on extracted ones:

============================== ================= ==================
point                          trees (ps)        routed (ps)
============================== ================= ==================
lane gates                     268.8 to 270.4    280.2 to 289.9
spread of the lane gates       1.6               9.7
lanes' clock pins              341.9 to 343.6    346.4 to 357.8
lane flops (pin + 173)         514.9 to 516.6    519.4 to 530.8
top's registers, mean          537.2             551.1
SRAM clock pins                547.1 to 569.9    559.8 to 590.9
top's registers, mean, fast    315.8             312.7
============================== ================= ==================

The spread of the lane gates stays within 30 ps, but once routed it was
9.7, 21.7 and 24.8 ps in three routes of the same trees, because the
router does not keep the trunk to M6 and M7: in one of them the split's
net has 44 um of its route on M4 and each quarter's 55 to 66 um, at
minimum width. The split's sections then cost 20 and 31 ps where the plan
has 3.3 ps, and the east half of the H-tree arrives 12 to 20 ps after the
west half. The SRAMs' clock pins, the last at 591 ps, stand 4 ps inside
the 595 ps insertion limit.

The west tap's chain of eight RVT buffers is balanced against wire at the
slow corner only. In the first route the west end's registers were clocked
37 ps after the columns' registers at the slow corner and 78 ps before
them at the fast corner, and the cancelled output got about 120 ps of hold
delay at the fast corner (ten buffers), which cost about 430 ps at the
slow one. In the final route it keeps 95 ps of hold slack at the fast
corner and 26 ps of setup slack.

Routing
-------

Signals route on M2 to M7 with 30, 25, 15, 10, 10 and 10% of M2 to M7 held
back. Global routing ended with 4 or 5 gcell edges over their adjusted
capacity in every attempt, with free tracks.

=========================================== =================== ==========================================
layout                                      router markers      cause
=========================================== =================== ==========================================
placed top as built                         stopped (DRT-0073)  none of the 2,072 SRAM pins lies on an M4
                                                                track
SRAMs moved by 12 nm onto M4 tracks         2,779, stopped      M4 spacing at every SRAM pin (below)
                                            after 12 passes
SRAM abstract with room at its pin edge     38                  the east edge (below)
the same with a 4.32 um east channel        2                   ``clk_core`` pin 35 nm below the die
=========================================== =================== ==========================================

The route step now moves each SRAM by less than half an M4 track so that
its pins cross one. The other two faults are the floorplan's.

Floorplan faults
----------------

The SRAMs are turned so that their pins face the spine, which puts their M4
pins on an edge that M4, a horizontal layer, cannot leave. The pins can
only be reached by a V4 via from M5, whose M4 cover is 46 nm wide, and the
macro's abstract has an M4 obstruction over the whole macro and its supply
pins 24 nm behind the signal pins, against the 72 nm that wide metal needs.
A run-time copy of the macro's LEF (``build/top_be/platform``) with the M4
obstruction and the supply pins starting 0.120 um from the pin edge routes
clean at every SRAM pin. The floorplan reads the kit's LEF, so this copy
must come in at the floorplan and be named under ``[[macro]]`` in the
sign-off configuration.

The lane columns are packed against the east edge of the die, so the ring
pins on the east edges of lanes 3 and 7 lie on the die's edge, and the ring
hop from lane 3 to lane 7 has no legal route: 36 markers (shorts with the
lane's obstruction and the supply straps, end-of-line spacing), and the
extraction refuses the layout (RCX-0577), so no routed timing exists for
the floorplan as built. A copy of the floorplan with the columns moved west
by one channel (4.32 um, the west end then 32.8 um wide) routes clean but
for the ``clk_core`` pin.

``clk_core`` is placed at y = 0, so its M7 shape reaches 35 nm below the
die. The router's own check marks it (outside the die, off-grid M7), while
sign-off's routing check passes.

The trunk's nets bear the names of the repeaters that drive them
(``clk_local_0_0`` is a cell and a net), which a Verilog netlist cannot
hold: sign-off could not read ``final.v`` for power and drop, and found no
parasitics on 46 trunk nets. The trial renamed these nets (suffix
``_net``) in a scratch step after stitching. The SRAM buffers of the clock
step are named apart from their nets.

Timing by stage
---------------

Setup is the worst over both corners and hold the worst of both, on the
trial floorplan with the renamed trunk nets.

================================ ========= ========= ========= ========= ==========
trial floorplan                  setup     setup     hold      overflow  router
                                 WNS (ps)  TNS (ps)  WNS (ps)            markers
================================ ========= ========= ========= ========= ==========
placed (ideal clocks)            +15.1     0         -3.9
trees built                      -172.5    -3,152    -189.2
trees, repaired                  +10.6     0         +15.0
global route                     -115.5    -4,411    -78.0     4
global route, repaired           +0.5      0         +0.2      4
routed, extracted                -100.0    -1,296    -14.2               2
filled, final                    -100.0    -1,296    -5.4                2
================================ ========= ========= ========= ========= ==========

The repair after the trees added 4,720 hold buffers and that on global
routes 2,591 more. Of the 6,905 counted in an earlier route, 230 chains end
on FIFO data inputs, 193 of these at the reference bus's capture
registers, which need about the clk_tx insertion (about 220 ps at the slow
corner), and 1,480 on gates in front of registers across the top. The
top's cell area rose from 3,791 um2 placed to 4,327 um2 after the trees
and 4,985 um2 routed, 74.4% of the placeable regions.

The worst routed paths are the step normalizer's divider digits
(``u_step.g_digit[2]`` to ``g_digit[3].remainder_q``), 27 endpoints: a
ripple carry of nineteen MAJ stages, about 800 ps of logic, with up to
four hold buffers at its end. They lose about 100 ps from global route to
the extracted route. The repair on global routes used to end at -11 ps
with the scan-enable and port-buffer repairs after it; with those first it
ends at +0.5 ps, and the routed TNS fell from -4,333 to -1,296 ps.

Sign-off
--------

A scratch copy of ``signoff/tusker_pcc.toml`` (name ``top-trial``), with
``[files]`` and the macros' files pointing at the trial and the bump points
of the trial floorplan under ``[power]``, was run with ``--only
timing,layout -j 4``, in 6 to 9 minutes a run. Each run led to a change of
the steps before the next.

===== ============================================ ==============================================
run   layout                                       failed
===== ============================================ ==============================================
1     first routed trial                           power, ir, parasitics (the trunk's net names),
                                                   slack, clocks, electrical, sdc
2     trunk nets renamed, clk_tx chains by branch  slack, clocks, electrical, sdc
3     scan-enable and port-buffer repair after     slack, clocks, sdc
      the hold repair
4     the same repairs ahead of it (the steps      slack, clocks, sdc
      as committed)
===== ============================================ ==============================================

Run 4:

============== ======= ===================================================================
check          result  finding
============== ======= ===================================================================
placement      PASS
grid           PASS
parasitics     PASS
macros         PASS    with the SRAM abstract of the trial
routing        PASS    0 router violations, 491 mm of wire
electrical     PASS    (run 2: slew at 36 ``SE`` pins, 338 ps against 320, and three
                       input ports driving logic with no buffer)
power          PASS    57.9 mW without the lanes' own power, which the lane's concurrent
                       sign-off run had taken away; run 2 read 210.6 mW with it
ir             PASS    0.91% of static drop (1.99% in run 2, with the lanes) against 2.2%
corners        PASS
constrained    PASS
exceptions     PASS
slack          FAIL    setup -58.8 ps at SS on 18 endpoints (-433 ps in all), the divider
                       digits; hold -5.0 ps at FF on 3 endpoints, ``scan_in[48]`` to
                       ``u_ring.ring_out_data[5]``, against +15 ps in the flow
clocks         FAIL    clk_tx port registers (``u_fifo.ref_data_q``) 221 ps before the
                       clk_tx mean at SS, 194 of 197, against 91 ps; clk_core port
                       registers 46.8 to 47.5 ps from the mean at every corner, 25 to 33
                       of 98, against 45.5 ps
sdc            FAIL    shift mode: ``ref_data`` input delays of -0.442 to 3.558 ns
                       against the mean clock arrival (at most 0 and at least 4 asked)
============== ======= ===================================================================

Sign-off reads a mean clk_core insertion of 570.6 ps at SS, a clock slew
of 27 ps and a clock skew figure of 283 ps.

Open
----

* The SRAM abstract with room at its pin edge, the east channel, the
  ``clk_core`` pin and the trunk's net names are the floorplan's to adopt;
  until then the committed floorplan does not route clean, and its netlist
  cannot be read by sign-off's power and drop checks.
* The trunk leaves M6 and M7 when routed; the plan's section delays and the
  lane-gate spread of the estimate hold only with the trunk kept there.
* The west tap's chain balances the columns at the slow corner only, and
  the clk_core port registers end 1 to 2 ps outside their 45.5 ps window.
* The clk_tx input registers are clocked early on purpose (the budget
  counts from the pin), which the clocks check fails unless they are listed
  as an offset or the bus is timed otherwise; the shift mode's budget for
  the same bus fails the sdc check.
* The divider digits miss setup by 59 ps at sign-off.
* Hold repair adds about 7,300 buffers, and port hold at sign-off is up to
  20 ps worse than in the flow.
* Nothing was run beyond ``--only timing,layout``: no DRC or LVS decks, no
  gate-level simulation, no equivalence and no scan shift simulation. The
  lane's chain lengths were not traced in its routed netlist.
