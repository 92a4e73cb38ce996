Runs
====

The table holds the runs of both levels: the lane partition ``pcc_lane``,
and the top level ``tusker_pcc`` with the lanes as hard macros described by
their views. The early runs end at a placed and repaired layout, as ``make
ci-flow`` does. From run 11 on, runs continue through the clock trees,
global and detailed routing and sign-off, and a row marked whole is a whole
``signoff run`` of that layout.

Each row is one stage of a run. Placed is the state after timing repair and
legalization, and global the state before that repair, after global
placement in a run that ends at placement and after global routing in a run
that routes. Trees is after clock tree synthesis and its repair, routed is
the extracted route, and the sign-off and whole rows give sign-off's own
figures. Setup is at the slow corner with 5% derates and 27 ps of setup
uncertainty on clk_core, with scan flops and clock gates in place. Hold is
with ideal clocks at placement, where it serves only for orientation, and
at the fast corner from the trees on. Overflow is the placer's final
density overflow in the lane's placement rows, and the gcell edges over
their adjusted capacity at global routing in the rows of a route. Area is
the standard-cell area of the level's own cells.

The DRC column counts the router's violations left after detailed routing
in a routed row, and the violations of sign-off's routing check in a
sign-off row. In a whole row it counts the markers of sign-off's DRC deck,
which runs on a sample of windows (36 of the lane's 99, 226 of the top's
1,128) and sets aside the rule classes that stock blocks break too (11,771
markers in the lane, about 175,000 at the top). A dash marks a stage before
detailed routing, which has no DRC count. The log excerpts behind the
figures are in the ``tools/logs`` folder, and sign-off's summaries in
``runs/excerpts``.

== ===== ======== ============= ========== ========== ========== ====== ========= ====== ========= ======== ===============
#  level RTL      setting       stage      setup WNS  setup TNS  hold   overflow  DRC    cell area util     die (um)
                                           (ps)       (ps)       (ps)                    (um2)
== ===== ======== ============= ========== ========== ========== ====== ========= ====== ========= ======== ===============
1  lane  05:19    TAPS 6        placed     -104.2     -44,988    n/a    n/a       —      6,079     62.1%    108.9 x 94.5
2  lane  05:41    TAPS 6        global     -252.3     -60,693    4.6    0.10      —      6,081     59%      111.0 x 96.7
2  lane  05:41    TAPS 6        placed     +25.9      0          17.6   0.10      —      6,157     60%      111.0 x 96.7
3  lane  05:41    TAPS 6, grid  placed     +18.7      0          17.5   0.10      —      6,157     59.5%    111.0 x 97.2
4  lane  05:41    leak 0.06     placed     +13.2      0          18.4   0.10      —      6,149     60.1%    111.0 x 96.1
5  lane  05:41    effort high   placed     +11.8      0          20.7   0.10      —      5,957     59.9%    109.3 x 95.0
6  lane  06:13    effort high   global     -251.2     -82,188    4.4    0.10      —      5,892     59.0%    109.7 x 95.0
6  lane  06:13    effort high   placed     +29.8      0          16.3   0.10      —      5,994     60.0%    109.7 x 95.0
7  top   05:45    stand-in lane placed     -6.1       -17.2      -6.2   n/a       —      3,696     55.4%    412.6 x 206.3
8  lane  720ec17  TAPS 4        global     -173.3     -20,697    6.5    0.10      —      4,974     57.7%    102.0 x 88.6
8  lane  720ec17  TAPS 4        placed     +44.5      0          19.3   0.10      —      n/a       n/a      102.0 x 88.6
9  top   720ec17  aim 1.0       global     -1,806.0   -1,521,250 -5.5   n/a       —      n/a       n/a      460.1 x 230.0
9  top   720ec17  aim 1.0       placed     -151.8     -9,505     -5.6   n/a       —      n/a       n/a      460.1 x 230.0
10 top   720ec17  aim 0.85      global     -2,127.5   -1,222,756 -8.6   n/a       —      3,479     52.0%    460.1 x 230.0
10 top   720ec17  aim 0.85      placed     +30.7      0          -8.7   n/a       —      3,791     56.6%    460.1 x 230.0
11 lane  720ec17  chains fixed  placed     +15.6      0          19.4   0.10      —      4,974     57.7%    102.0 x 88.6
11 lane  720ec17  chains fixed  trees      +25.9      0          15.0   n/a       —      n/a       n/a      102.0 x 88.6
11 lane  720ec17  chains fixed  routed     +19.6      0          13.0   0         0      5,225     61.0%    102.0 x 88.6
11 lane  720ec17  chains fixed  sign-off   +26.2      0          10.0   0         0      5,225     61.0%    102.0 x 88.6
11 lane  aea2bc1  chains fixed  whole      +26.2      0          10.0   0         0      5,225     61.0%    102.0 x 88.6
12 top   720ec17  routed lanes  placed     +15.3      0          -6.5   n/a       —      n/a       n/a      460.1 x 230.0
13 top   720ec17  trial plan    trees      +10.6      0          15.0   n/a       —      4,327     64.6%    460.1 x 230.0
13 top   720ec17  trial plan    global     -115.5     -4,411     -78.0  4         —      4,327     64.6%    460.1 x 230.0
13 top   720ec17  trial plan    routed     -100.0     -1,296     -14.2  n/a       2      4,985     74.4%    460.1 x 230.0
13 top   720ec17  trial plan    sign-off   -58.8      -433       -5.0   n/a       0      4,942     73.8%    460.1 x 230.0
14 top   a109af4  staggered     placed     +22.4      0          -4.4   n/a       —      3,881     55.3%    460.1 x 230.0
15 top   896d112  route 2       placed     -0.7       -0.7       -7.8   n/a       —      3,795     56.6%    460.1 x 230.0
15 top   896d112  route 2       trees      +18.7      0          +15.0  n/a       —      n/a       n/a      460.1 x 230.0
15 top   896d112  route 2       global     -46.0      -807       -78.8  5         —      n/a       n/a      460.1 x 230.0
15 top   896d112  route 2       routed     +7.6       0          +12.4  n/a       0      4,873     72.7%    460.1 x 230.0
15 top   896d112  route 2       sign-off   +16.8      0          +10.6  n/a       0      4,830     72.1%    460.1 x 230.0
16 top   896d112  FIFO gates    trees      +27.4      0          +15.0  n/a       —      n/a       n/a      460.1 x 230.0
16 top   896d112  FIFO gates    global     -64.5      -1,105     -50.1  3         —      n/a       n/a      460.1 x 230.0
16 top   896d112  FIFO gates    routed     +26.5      0          +10.8  n/a       0      4,649     69.4%    460.1 x 230.0
16 top   896d112  FIFO gates    sign-off   +23.9      0          +9.9   n/a       0      4,606     68.7%    460.1 x 230.0
16 top   eb85c69  FIFO gates    whole      +23.9      0          +9.9   n/a       0      4,606     68.7%    460.1 x 230.0
17 top   37202bc  chains of 3   trees      -12.4      -31.4      +15.0  n/a       —      n/a       n/a      460.1 x 230.0
17 top   37202bc  chains of 3   global     -116.5     -1,164     -53.6  3         —      n/a       n/a      460.1 x 230.0
17 top   37202bc  chains of 3   routed     +16.0      0          +11.3  n/a       0      4,584     68.4%    460.1 x 230.0
18 top   37202bc  chains of 4   trees      -9.6       -22.5      +14.9  n/a       —      n/a       n/a      460.1 x 230.0
18 top   37202bc  chains of 4   global     -48.9      -654       -31.1  3         —      n/a       n/a      460.1 x 230.0
18 top   37202bc  chains of 4   routed     +9.1       0          +10.7  n/a       0      4,556     68.0%    460.1 x 230.0
19 top   37202bc  south branch  trees      -2.7       -2.7       +15.0  n/a       —      n/a       n/a      460.1 x 230.0
19 top   37202bc  south branch  global     -73.5      -1,266     -36.7  4         —      n/a       n/a      460.1 x 230.0
19 top   37202bc  south branch  routed     +29.4      0          +12.1  n/a       0      4,570     68.2%    460.1 x 230.0
19 top   37202bc  south branch  sign-off   +28.4      0          +1.6   n/a       0      4,527     67.6%    460.1 x 230.0
19 top   7892005  south branch  whole      +28.4      0          +1.6   n/a       0      4,527     67.6%    460.1 x 230.0
20 top   37202bc  port margin   trees      -2.7       -2.7       +15.0  n/a       —      n/a       n/a      460.1 x 230.0
20 top   37202bc  port margin   global     -73.5      -1,266     -36.7  4         —      n/a       n/a      460.1 x 230.0
20 top   37202bc  port margin   routed     +29.4      0          +13.6  n/a       0      4,582     68.4%    460.1 x 230.0
20 top   37202bc  port margin   sign-off   +37.5      0          +11.5  n/a       0      4,539     67.7%    460.1 x 230.0
21 lane  79f16b6  release 1.0   whole      +26.2      0          +10.0  0         0      5,225     61.0%    102.0 x 88.6
21 top   79f16b6  release 1.0   whole      +37.5      0          +11.5  n/a       0      4,539     67.7%    460.1 x 230.0
22 top   67d2f24  ECO 1.1       routed     +30.3      0          +13.6  n/a       0      4,584     68.4%    460.1 x 230.0
22 top   67d2f24  ECO 1.1       sign-off   +37.6      0          +11.5  n/a       0      4,541     67.7%    460.1 x 230.0
23 top   cd27d2e  release 1.0   whole      +37.5      0          +11.5  n/a       0      4,539     67.7%    460.1 x 230.0
24 top   fa5f99a  ECO 1.1       whole      +37.6      0          +11.5  n/a       0      4,541     67.7%    460.1 x 230.0
25 lane  bea4d13  release 1.1   whole      +26.2      0          +10.0  0         0      5,225     61.0%    102.0 x 88.6
25 top   bea4d13  release 1.1   whole      +37.6      0          +11.5  n/a       0      4,541     67.7%    460.1 x 230.0
26 top   65adb60  release 1.2   global     -87.1      -785       -123.5 6         —      n/a       n/a      460.1 x 230.0
26 top   65adb60  release 1.2   routed     +22.2      0          +15.1  n/a       0      4,359     64.9%    460.1 x 230.0
26 top   65adb60  release 1.2   whole      +45.0      0          +13.1  n/a       0      4,316     64.3%    460.1 x 230.0
26 lane  65adb60  release 1.2   whole      +26.2      0          +10.0  0         0      5,225     61.0%    102.0 x 88.6
27 top   712c0f1  record 1.2    whole      +45.0      0          +13.1  n/a       0      4,316     64.3%    460.1 x 230.0
28 lane  3419194  release 1.2   whole      +26.2      0          +10.0  0         0      5,225     61.0%    102.0 x 88.6
28 top   3419194  release 1.2   whole      +45.0      0          +13.1  n/a       0      4,316     64.3%    460.1 x 230.0
29 lane  5d9b025  spares 1.3    whole      +33.0      0          +9.5   0         0      5,279     61.6%    102.0 x 88.6
29 top   5d9b025  spares 1.3    routed     -7.2       -7.7       +15.1  7         0      4,385     65.4%    460.1 x 230.0
30 top   4892243  fixes 1.3     routed     -7.8       -7.8       +11.4  7         0      4,259     62.4%    460.1 x 230.0
31 lane  4892243  fixes 1.3     whole      +33.0      0          +9.5   0         0      5,279     61.6%    102.0 x 88.6
31 top   4892243  fixes 1.3     whole      +19.4      0          +9.8   n/a       0      4,216     62.4%    460.1 x 230.0
32 lane  37765a6  repairs 1.3   whole      +33.0      0          +9.5   0         0      5,279     61.6%    102.0 x 88.6
32 top   37765a6  repairs 1.3   whole      +12.6      0          +12.2  n/a       0      4,297     63.3%    460.1 x 230.0
33 lane  5d34ced  repairs 1.3   whole      +33.0      0          +9.5   0         0      5,279     61.6%    102.0 x 88.6
33 top   5d34ced  repairs 1.3   whole      +12.6      0          +12.2  n/a       0      4,297     63.3%    460.1 x 230.0
== ===== ======== ============= ========== ========== ========== ====== ========= ====== ========= ======== ===============

The RTL column gives the time (UTC) at which the RTL was read, or its
commit. Runs 1 to 6 are at ``TAPS`` = 6: run 2 splits the NLMS update stage,
run 3 puts the outline on the top's grid, run 4 tries a lower price on
leaky cells and is not kept, run 5 is at high synthesis effort, the present
setting, and run 6 holds the replica at zero after activation. Run 7 is the
first top floorplan, with an abstract of the planned lane size and no timing
arcs into the lanes. Run 8 is the lane at ``TAPS`` = 4 with the RTL's long
paths split (top_placement_2 gives the top's side). Runs 9 and 10 are the
top with the placed lane's views; top utilization is over its placeable
regions (spine, west end and west strip). Run 11 is the lane with its
chains stitched without dead drivers, through the trees and routing to its
first whole sign-off (lane_signoff_1), where the router and the DRC deck
found no violation; hold after the trees is at the fast corner. Run 12 is
the top placed on the routed lane's views. Run 13 takes run 12 through the
chains, trees and routing to a first sign-off of timing and layout
(top_route_trial), on a trial floorplan with the SRAM abstract and the east
channel described there. Its global row is before the repair on global
routes, with overflow as gcell edges over capacity, and the routed top has
2 router markers at the ``clk_core`` pin, which sign-off's routing check
passes. Run 14 is
the top placed with a staggered step normalizer that was not kept
(top_constraints). Runs 15 and 16 are the committed flow from synthesis to
the merged GDS on the routed lane's views (top_route_2): the floorplan's
faults mended, the west end fed from the split and the SRAMs clocked from
their leaf roots (run 15, flow at 18b8661), and the FIFO's gates moved
among their registers (run 16, b3cad86). Both routed with 0 router markers
and passed the fill check with 0 DRC markers; their placed rows are the
same. Hold at the trees is at the fast corner with a 15 ps margin, and
sign-off's rows are from ``--only timing,layout``. Rows marked whole are a whole
``signoff run`` of that layout, rebuilt on the commit named: the lane's
fifth and the top's second (signoff_2) and the top's first
(top_signoff_1). Runs 17 to 19 are the
same flow from the floorplan on, with the top's local chains shortened and
parts of the trunk moved south of the strap pair (top_clock_3): three
BUFx4 a chain and the section into the split on the south line (run 17),
a BUFx4 and three BUFx3 (run 18), and the west branch on the south line as
well (run 19). Their routed rows are from the route step. In the finished
layout run 17 missed setup by 0.3 ps at a scan output of lane 4, run 18
met it by 9.1 ps and run 19 by 18.1 ps. The record of runs 17 and 18 gives
no DRC count, but both layouts passed the finish step, which stops on any
marker of its DRC check, so their routed rows show 0. Run 20 is the same flow with 20 ps
more hold margin on the clk_core input ports and a setup margin of 25 ps in
the repair on global routes (top_hold_1). Its floorplan, placement and
clock tree are those of run 19, and its routed row reads the SDC after the
extracted parasitics. Its sign-off row is from ``--only timing`` and
``--only layout``, and the DRC deck of its ``--only drc,lvs`` run had not
finished when the record was written. Run 21 is release 1.0: one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 79f16b6, which
rebuilt both levels (the lane's DEF identical to run 11's and the top's to
run 20's) and passed both whole runs with the release bars (signoff_3).
Run 22 is the ECO of release 1.1 on the routed top of run 21, rebuilt
byte-identical (eco_1): its routed row is the ECO script's own final
report, with the cell area of the top's own cells in the layout, and its
sign-off row is from ``--only frozen,equiv,structure,placement,routing``
and ``--only timing``. Run 23 is a whole run of the 1.0 top's own
configuration on the 1.0 top rebuilt by the 1.1 flow, with the lane's
release 1.0 pass; it passed. Run 24 is a whole run of the 1.1
configuration on run 22's layout, with ``--record``; every check passed
but the mutant check, which stopped before its first mutant because a case
file was missing while the patched copy's cases were being written again.
Run 25 is release 1.1: one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit bea4d13, which rebuilt the lane and the 1.0 top
(both DEFs identical to run 21's), applied the ECO (its DEF identical to
run 22's) and passed both whole runs with the release bars (signoff_4).
Run 26 is release 1.2: one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 65adb60, which rebuilt the lane (its DEF identical
to run 21's) and laid out the gated top again, with every clk_tx register
in its region. Its routed row is after the new ECO stage, which repairs
the routed top on its extracted parasitics (routing alone left hold at
+7.5 ps). The development build of the same scripts at commit 4ce7665 gave
byte-identical DEFs. Every check of both whole runs passed but the top's
record check, whose recorded figures were still those of the 1.1 layout
(release_1_2). Run 27 is the top's whole sign-off with the release bars
again, on run 26's build after its record was renewed; it passed. Run 28
is release 1.2 signed off in one piece: one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 3419194, after the
top's record was renewed in full, which passed every check of both whole
runs and every own check (both DEFs identical to those of a rebuild of
2406cd6). Run 29 is the development whole run of release 1.3, a ``make
signoff`` without the release bars on the build of commit 5d9b025, with
spare cells at both levels: the lane's row is its sign-off, and the top's
row the flow's routed figures, since its sign-off had not ended when this
table was written (release_1_3). Run 30 is the top of run 29 routed again
from its clock trees with the route step and routed ECO of commit 4892243,
which pad hold only where it misses and move late port registers up their
leaf trees; its routed row is the finish step's report, with the cell area
and utilization of the flat layout check. Run 31 is the second development
whole run of release 1.3, a ``make signoff`` without the release bars from a
clean clone of commit 4892243 with the top's record renewed from run 30's
layout before the top's sign-off: both whole runs and every own check
passed (the lane's DEF identical to run 29's, the top's to run 30's).
Runs 32 and 33 are the whole runs of release 1.3 with the top's four
repairs of its function (repairs_1_3), each a ``make signoff`` without the
release bars from a clean clone. In run 32 (commit 37765a6, with the
top's record renewed from its layout before the top's sign-off) both
sign-off runs passed and every own check but flat-clock, at a flat skew of
108.9 ps against 100. Run 33 (commit 5d34ced) adds the routed ECO's
threshold swaps of late and early gated trees: both sign-off runs and
every own check passed, flat skew 89.6 ps. The lane's DEF is run 29's in
both.

Records
-------

* ``release_1_3.rst``: release 1.3 in development, its expected figures,
  the findings of the development builds and their fixes, the metal-only
  rehearsal on three layouts, the two development whole runs, and the
  causes and fixes of the first one's misses.
* ``repairs_1_3.rst``: the top's four repairs of its function in release
  1.3 (lane-gate closures, refill, the FIFO's centre and its error), the
  FIFO sweep, the routed ECO's slew and clock-tree fixes, and the two
  whole runs.
* ``release_1_2.rst``: release 1.2, its expected and measured figures, the
  idle power by unit before and after, the clk_tx tree and the hold
  padding, the new gates, the renewed record of the top, the excepted
  endpoints of each exception on the 1.1 and 1.2 layouts, the scan outputs
  of the top's SS view, the stage keys, the first whole run and the
  one-piece ``make signoff`` that signed it off, with each step's time.
* ``idle_power_4.rst``: the top's idle power by unit on release 1.1, and
  the power and hold-padding goals of release 1.2 failing on it.
* ``eco_1.rst``: the ECO of release 1.1, its expected and measured
  figures.
* ``signoff_4.rst``: release 1.1, one ``make signoff`` from a clean clone,
  with each step's time.
* ``lane_synthesis.rst``: threshold mix, synthesis effort, cell counts and
  the choice of ``TAPS``.
* ``lane_placement.rst``: the outline, placed timing and the worst paths by
  RTL structure.
* ``lane_equivalence.rst``: why the check reads the synthesized copy of the
  RTL, and its run time.
* ``lane_checks.rst``: the checks of the flow, each seen to fail once, the
  early sign-off of both levels and the time of ``make ci-flow``.
* ``top_floorplan_1.rst``: the first top floorplan, on a lane of the planned
  size.
* ``top_trunk_sizing.rst``: repeater cells and sites of the clock trunk.
* ``lane_route_trial.rst``: clock trees, routing, GDS and routed views of
  the lane, and its first sign-off.
* ``lane_signoff_1.rst``: the lane's first whole sign-off run.
* ``top_placement_2.rst``: the top on the placed lane's views, and why its
  synthesis aims at 85% of the period.
* ``top_route_trial.rst``: scan chains, clock trees, routing, GDS and the
  first sign-off of the top, and the floorplan faults that stop routing.
* ``chip_flat_1.rst``: the first run of the flat timing and chip figures,
  on the routed lane and a development top.
* ``top_constraints.rst``: the reference bus's capture registers, the shift
  mode's bus budget, the staggered step normalizer and the review of the
  exceptions.
* ``idle_power_1.rst``: the first idle-to-full power ratio, on the routed
  lane and a development top.
* ``top_route_2.rst``: the floorplan's and the clock tree's faults mended
  in the committed flow, the routed top with no router marker, and its
  sign-off of timing and layout.
* ``top_clock_3.rst``: the top's registers clocked with the lane flops,
  which brings the flat insertion delay inside its limit, and the trunk's
  lines that hold the lane-gate spread under 10 ps.
* ``top_signoff_1.rst``: the top's first whole sign-off run, on run 16, and
  the scan and crossing entries that it called for.
* ``signoff_2.rst``: the whole sign-off runs of both levels on the frozen
  RTL, the lane's power window, and the project's own checks on the same
  layouts.
* ``idle_power_2.rst``: the ratio on the final layouts, its bias against
  sign-off's lane power, and the gate-level activity that was too slow.
* ``handoff_1.rst``: the hand-off SDC with the clock arrivals as numbers,
  its port slacks against sign-off's, and the top's Liberty against flat
  timing.
* ``idle_power_3.rst``: the ratio from activity simulated on both routed
  netlists, each lane replaying its own recorded traffic, and its run time.
* ``top_hold_1.rst``: sign-off's later clock arrivals at the fast corner,
  which take up to 20 ps of hold from the clk_core ports, and the hold
  margin on those ports in the flow's repair.
* ``netlist_checks_1.rst``: the reset check in four states on the routed
  netlists, and each scan chain held to its own recorded length.
* ``top_views_1.rst``: the top's Liberty views against flat timing.
* ``signoff_3.rst``: release 1.0, the one-piece ``make signoff`` from a
  clean clone, with the time of each step.
