Lane clock tree and routing trial
=================================

The back-end steps of the lane (clock trees, routing, fill, GDS and the
routed views) were tried on two placed lanes: the lane of run 6 (``TAPS`` =
6, 33 chains, placed at 06:29) and the lane of the RTL read at 07:16
(``TAPS`` = 4, 49 chains, placed at 07:17). Both were copied to
``build/lane_be`` and every step was started from make with
``LANE_BUILD`` set to the copy. Both lanes route without a router
violation and meet setup and hold at every corner, and the four-tap lane
passes every timing and layout check of the sign-off.

Steps
-----

================= ======================== =================================================
target            script                   reads and writes (defaults in ``LANE_BUILD``)
================= ======================== =================================================
``lane-cts``      ``flow/lane/cts.tcl``    ``placed.odb`` to ``cts.odb`` (``LANE_PLACED_DB``,
                                           ``LANE_CTS_DB``)
``lane-route``    ``flow/lane/route.tcl``  ``cts.odb`` to ``routed.odb`` (``LANE_ROUTED_DB``)
``lane-finish``   ``flow/lane/finish.tcl`` ``routed.odb`` to ``final.odb``, ``final.def``,
                                           ``final.v`` and ``final.spef`` (``LANE_FINAL_DB``,
                                           ``LANE_FINAL_DEF``, ``LANE_FINAL_NETLIST``,
                                           ``LANE_FINAL_SPEF``)
``lane-gds``      ``scripts/merge_gds.py`` ``final.def`` and the kit's cell GDS to
                                           ``final.gds``
``lane-views``    ``flow/lane/views.tcl``  ``final.odb`` and ``final.spef`` to
                                           ``views/pcc_lane_{SS,TT,FF}.lib`` and
                                           ``views/pcc_lane.lef``, one corner a session
================= ======================== =================================================

The clock tree, routing and finish steps load the slow (SS) and fast (FF)
libraries together (``flow/lane/corners.tcl``), so that setup is repaired
at the slow corner and hold at the fast one in the same pass. The views
load one corner each and read an SDC without ``set_driving_cell``. The LEF
blocks M1 to M5 over the whole lane. The routed views go to the same
folder and names as those of the placed lane, which they replace.

On 8 threads each lane took 13 s for the trees, 13 s for routing, 5 s for
fill and checks, 5 s for the GDS and 11 s for the three views.

Clock trees
-----------

Both trees are built from the lane's clock pins with the wire values of M5
and BUFx8, BUFx12f and BUFx16f buffers, with skew bounded at 30 ps. The
SDC is then read again with ``::clock_tree_built`` set, so that the port
delays count from the mean arrival at the registers, and setup and hold are
repaired before legalization.

LVT buffers gave the six-tap lane 221 ps of mean insertion at the slow
corner, over the lane tree's budget of 200 ps. The same tree in SLVT gave
184 ps, and 177 ps once routed. The adaptation clock gate drives about half
of the clk_core sinks, and the tree balances its branch against the free
one. The figures below are sign-off's, on the routed four-tap lane.

================================ =========== =========== =========
four-tap lane                    SS          TT          FF
================================ =========== =========== =========
clk_core mean insertion          169.3 ps    129.8 ps    109.4 ps
clk_ring mean insertion          54.8 ps     41.3 ps     34.4 ps
clk_core skew                    10.5 ps
clk_core sinks, buffers          5,107, 121
clk_ring sinks, buffers          89, 3
================================ =========== =========== =========

The timer reports up to 40 ps between the registers of clk_core, which is
mostly the 5% early and late derates of a 170 ps path; without them the
tree builder measured 6 ps. The lane's clk_core pin loads its gate with
2.61 fF.

Routing
-------

Signals route on M2 to M5 (pins on M1), and the upper clock levels on M4
and M5. With half of every layer held back, the global route of the
six-tap lane overflowed on 1,320 horizontal and 398 vertical gcell edges,
all from 10 to 40 um east and 30 to 60 um north; that of the four-tap lane
on 101 horizontal and 5 vertical edges, in the same patch and at the spine
edge. M4, the busiest layer, therefore keeps the most tracks (15% held
back), M2 keeps 30% back for the way into the cells' pins, M3 25% and M5
10%. Other settings on the six-tap lane:

=============================== ============ ========== ===============
adjustment M2 / M3 / M4 / M5    overflow     setup      tightest area
=============================== ============ ========== ===============
0.25 on every layer             0 edges      -0.6 ps    99%
0.20 on every layer             2 edges      +0.6 ps    98%
0.35 / 0.30 / 0.25 / 0.15       4 edges      +0.8 ps    96%
0.30 / 0.25 / 0.15 / 0.10       2 edges      -1.2 ps    98%
=============================== ============ ========== ===============

Every setting routes, so the map decided. The kit's LEF has no antenna
rule, so the check after global route finds nothing and the repair is not
called. Detailed routing ended without violations after five iterations on
both lanes.

Timing by stage
---------------

Setup is the worst over both corners, and hold the worst at the fast
corner (the placed row has ideal clocks). Overflow counts gcell edges over
their adjusted capacity, all with free tracks.

================================ ========= ========= ========= ========= ==========
four-tap lane                    setup     setup     hold      overflow  router
                                 WNS (ps)  TNS (ps)  WNS (ps)            violations
================================ ========= ========= ========= ========= ==========
placed                           +44.5     0         +2.5
trees built                      +20.3     0         -22.3
trees, repaired                  +25.2     0         +15.0
global route                     +19.8     0         +10.4     0
global route, repaired           +8.4      0         +15.0     0
routed, extracted                +18.1     0         +10.8               0
filled, final                    +18.1     0         +10.8               0
six-tap lane, final              +18.4     0         +10.4               0
================================ ========= ========= ========= ========= ==========

The repair after the trees added 698 hold buffers to the four-tap lane,
and that on global routes 147 more, while it resized cells for area where
setup had room. The final lane has 35,745 instances (61.0% of the core) and
119,882 fillers. The fill step found no DRC marker, no antenna violation,
no open supply pin, and a connected grid on VDD and VSS.

Sign-off
--------

A copy of the lane's configuration that names these files (``[files]``
only, under the name ``lane-trial``) was run with ``--only
timing,layout``, in 12 to 13 minutes.

================== ============ ============ ============ ============ ===============
lane               hold margin  flow setup   sign-off     flow hold    sign-off hold
                   (ps)         (ps)         setup (ps)   FF (ps)      FF (ps)
================== ============ ============ ============ ============ ===============
six taps           10           +19.8        +30.3        +8.0         +5.6
six taps           15           +18.4        +22.4        +10.4        +6.3
four taps          15           +18.1        +26.5        +10.8        +10.1
================== ============ ============ ============ ============ ===============

The worst hold paths run from ``scan_in`` ports to scan inputs. Their input
delay counts from a register near the mean arrival, and sign-off, with one
corner loaded, picks another register than the flow does, 3 ps earlier,
so the margin was raised to 15 ps.

On the four-tap lane every timing and layout check passed (placement,
grid, parasitics, electrical, slack, corners, routing, clocks,
constrained, exceptions, sdc, power and ir; antenna and macros do not
apply), with 19.1 mW and 0.45% of static drop. On the six-tap lane the
first run failed only ``sdc``, because the configuration had no port
entries yet; the second also failed ``sdc`` and could not run ``power``
and ``ir``, because the SDC and the bench had meanwhile moved to the
four-tap RTL.

The whole sign-off of the four-tap lane then took 18 min 42 s. It passed
drc (on 36 of 99 windows), lvs, gatesim, bench, coverage and every
timing and layout check, and failed these:

============== ==================================================================
check          finding and cause
============== ==================================================================
structure      49 nets with drivers that can fight, ``scan_out[0]`` to
               ``scan_out[48]``: the scan stitch leaves the RTL's tie cell and
               its port buffer on a net that keeps the port's name, so a netlist
               written from the DEF joins it to the port
equiv, rtl     every register and the 49 scan outputs differ: the
               configuration has no ``[[inserted]]`` entry for the scan added
               after synthesis (``scan_en`` held at 0, ``scan_in*`` and
               ``scan_out*`` rewired)
crossings      130 clk_core to clk_ring crossings of the ring node have no
               ``[[crossing]]`` entry
mutants        21 of 30 mutants caught (70%, at least 85% asked), in the bench
record         ``runs/signoff.csv`` has no row for the trial's name
============== ==================================================================

None of these comes from the steps tried here. The GDS, written again
without time stamps, passed drc and lvs once more (``--only decks``,
4 min 20 s).

Checks
------

Each check of the new steps was seen to fail once on a bad input. The
finish step stops on the routed lane with four buffers moved by four
sites onto their neighbours (illegal placement), and on the routed lane
with a VSS strap drawn across M4 signal wires (13 DRC markers and a broken
VSS grid). The GDS merge stops when the cell layouts of the L and SL
libraries are missing (142 cells without layout).

The global route does not stop on overflow against the adjusted capacity
while tracks are left: with 80% of every layer held back it ended with
61,525 such edges and no error. The route step only reports that count,
and the router's violations are caught by the DRC check of the finish
step.

Open
----

* Only ``--only timing,layout`` and one whole run were made; nothing was
  tuned on sign-off's figures beyond the hold margin.
* The fast-corner hold margin at sign-off is 10 ps on the four-tap lane;
  the lane inside the top was not timed flat.
* The shift mode was timed only by sign-off. Its scan paths meet hold
  through the same repair, because the functional SDC leaves the scan
  inputs timed.
* ``write_abstract_lef`` blocks M1 to M5 over the whole lane, so the top
  reaches the pins only from their edge. That was not tried at the top.
