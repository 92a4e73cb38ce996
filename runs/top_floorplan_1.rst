Top level: first floorplan and placement
========================================

The first synthesized top netlist (18,705 cells, 6,272 registers) was
floorplanned and placed with the lanes as hard macros. No placed lane
existed yet, so the lanes were given an abstract of the planned size,
88.992 x 76.950 um, with the lane's ports on its spine edge on M5, the ring
ports on its side edges on M4, M5 supply straps, and M1 to M5 blocked. That
abstract has no timing arcs, so no path into or out of a lane is timed here,
and every figure below that depends on the lane's size is an estimate.

The steps ran from the repository's root on four threads, with
``TOP_NETLIST`` at the netlist and ``LANE_LEF`` and ``LANE_LIB`` at the
abstract: ``flow/top/floorplan.tcl``, ``flow/top/place.tcl``,
``flow/top/trunk_estimate.tcl``, and ``flow/top/check.tcl`` on the floorplan
(utilization 50 to 54%) and on the placed design (50 to 62%).

Results
-------

======================================== ==================================
figure                                   value
======================================== ==================================
outline                                  412.560 x 206.280 um, 85,103 um2
spine                                    38 rows, 10.26 um
west end                                 41.472 x 59.400 um
placeable area                           6,667 um2
utilization at the floorplan             51.9% (52.6% with taps and trunk)
utilization after placement and repair   55.4%
channels                                 4.32 um
setup WNS / TNS after global placement   -1,615.5 / -816,663 ps
setup WNS / TNS after repair             -6.1 / -17.2 ps
hold WNS after repair (ideal clocks)     -6.2 ps
setup WNS / TNS on global routes         -16.0 / -46.4 ps
global route overflow                    35 gcell edges, 0.0% of the die
SLVT share                               7.2% of 20,649 cells
trunk to the lane gates (estimate)       214.5 ps, spread 0.0 ps
registers per leaf root                  west 1,464, columns 869, 800,
                                         700, 585
======================================== ==================================

Timing is with ideal clocks at the slow corner. The worst path after repair
runs from the summer's west pair register to its total register, from the
west quarter point to the west end (-6.1 ps). Before repair the worst
paths were long reset and enable nets, which repair_design buffers
(1,034 buffers) ahead of timing repair.

Placement repair was first run with the moves unbuffer, sizeup, swap and
buffer only, as in the lane, and ended at -168.2 ps: the summer's column to
pair adders need faster cells. Adding threshold swaps (vt_swap) closed to
-6.1 ps with 7.2% SLVT cells. The free repair, which also rebuilds logic
cones, reached +48.2 ps but rebuilt 251 cones, which costs the register
by register proof, so it is not used.

Floorplan check
---------------

``flow/top/check.tcl`` passed on the floorplan and on the placed design. On
a copy of the placed DEF with ``clk_core`` moved to the middle of the south
edge it failed, as it must::

    check: FAIL clk_core at 206.28 0.0 is not on the southwest corner
    Error: check.tcl, 142 check: 1 failures

Lane size
---------

The lane's own placement is 108.918 x 94.500 um today. An abstract written
from that placement (its real pins, with every used layer blocked) was put
in place of the estimate. At first the floorplan kept the west end at least
41 um wide, the plan's figure, and the 2:1 width then asked for a 60-row
(16.2 um) spine: the outline grew to 494.640 x 247.320 um and the top's
utilization fell to 40.1%. The rule was changed so that the west end takes
what the outline leaves, down to 30 um, and the spine stays at its least.

================================== ========================= =========================
figure                             west end at least 41 um   west end at least 30 um
================================== ========================= =========================
outline                            494.640 x 247.320 um      483.840 x 241.920 um
spine                              60 rows                   40 rows
west end                           42.336 x 16.200 um        31.536 x 38.880 um
utilization at the floorplan       40.1%                     52.0%
setup WNS / TNS after repair       +4.3 / 0 ps               -53.7 / -1,031 ps
trunk to the lane gates            240.8 ps                  237.2 ps
================================== ========================= =========================

The larger die lengthens the summer's paths along the spine, hence the
worse slack. The lane's ``clk_core`` pin stands at x = 32.3 um on its
108.9 um spine edge, 22 um west of the middle, which lengthens every gated
clock wire by that much; the two wires of a column stay mirror images.

Not checked
-----------

Routing beyond a trial global route, pin access to the turned SRAMs, the
power grid's drop (the top's power needs a workload), the tree, hold
repair, and anything that needs the lane's timing views.
