Tusker-PCC top-level floorplan
==============================

The top level ``tusker_pcc`` holds eight placed copies of the lane partition
``pcc_lane``, eight history SRAMs (``fakeram_256x128``) and its own logic.
The lanes stand in two rows of four, lanes 0 to 3 in the north row from west
to east and lanes 4 to 7 below them. Between the rows runs a central band: a
row of four SRAMs under the north lanes, the spine of standard-cell rows,
and a row of four SRAMs above the south lanes. Each SRAM sits in the column
of its own lane with its pins facing the spine. The west end of the die holds
the receive path, the summer's last stages, the error register, the step
normalizer and the ring node, and a strip along the west edge carries the
clock trunk from the southwest corner and the reset and test logic.

The outline is found by stacking these blocks on the ASAP7 grid, not by
adding areas. The figures below are those of the floorplan built from the
routed lane's abstract, 101.952 x 88.560 um, which already falls on that
grid (run 15 of the run table in ``runs/README.rst``). The
floorplan script takes the lane's size from its abstract and applies the
same rules, so the outline follows the lane whenever its abstract changes.

.. figure:: images/tusker_pcc_placed.png
   :width: 100%

   The top level after placement, with the routed lane's abstract. The
   spine and the west end hold the top's cells; the west strip runs down
   from the west end to the clock pin at the southwest corner.

.. figure:: images/tusker_pcc_routed.png
   :width: 100%

   The routed top level of run 15 (``make top-image-routed``), without its
   supply wires and fill.

.. figure:: images/pcc_lane_routed.png
   :width: 60%

   The routed lane of run 11 (``make lane-image-routed``), without its
   supply wires, in R0 as it stands in the north row. Its pins face the
   spine along the south edge, and the ring ports stand on the west and
   east edges.

Grid
----

Rows are 0.270 um high and sites 0.054 um wide. Lanes are placed on a
0.432 um step in x, the least common multiple of the site width and the M5
pitch (0.048 um), so that the pins on their spine edge stay on the top's M5
tracks in both orientations. A die height on a 1.08 um step (four rows)
gives a 2:1 die whose width falls on the 0.432 um step as well.

North-south
-----------

The die height is the sum of the bands below, in rows. The spine needs at
least 37 rows (10 um). With 37 the total is 849 rows, so the spine takes 40
to bring the total to a multiple of four. The west end then takes the width
that the 2:1 outline leaves, which is 4 (H - W) + 64.8 + 2 S um of
placeable width for a lane of W x H um and a spine of S um, here
32.832 um. The spine grows further only where that width would be under
30 um.

======================= ====== ========= ========= =========
band                    rows   height    from y    to y
======================= ====== ========= ========= =========
south lanes (MX)        328    88.560    0.000     88.560
lane to SRAM            8      2.160     88.560    90.720
south SRAMs (R270)      62     16.740    90.720    107.460
SRAM to spine           8      2.160     107.460   109.620
spine                   40     10.800    109.620   120.420
spine to SRAM           8      2.160     120.420   122.580
north SRAMs (R90)       62     16.740    122.580   139.320
SRAM to lane            8      2.160     139.320   141.480
north lanes (R0)        328    88.560    141.480   230.040
======================= ====== ========= ========= =========

Each SRAM, 16.72 um deep once turned, lies against the spine's halo, so its
pin edge is 2.16 um from the first spine row. The spine's centre line is at
y = 115.02 um, the middle of the die.

East-west and outline
---------------------

The die is 2 x 230.040 = 460.080 um wide. The lane columns stand at the
east end with 4.32 um channels between them and one more channel between the
last column and the east edge, and what is left at the west is the west end.
The east channel carries the ring's hop from lane 3 to lane 7, whose ring
pins lie on the lanes' east edges. With the columns against the edge those
pins stood on the die's edge, and the hop had no legal route.

=================== ========= ========= ===========================
part                from x    to x      width
=================== ========= ========= ===========================
west end and strip  0.000     34.992    34.992 (32.832 placeable)
lane column 0       34.992    136.944   101.952
channel             136.944   141.264   4.320
lane column 1       141.264   243.216   101.952
channel             243.216   247.536   4.320
lane column 2       247.536   349.488   101.952
channel             349.488   353.808   4.320
lane column 3       353.808   455.760   101.952
east channel        455.760   460.080   4.320
=================== ========= ========= ===========================

The outline is 460.080 x 230.040 um, 105,837 um2. The lane array's centre
is at x = 245.376 um, 15.3 um east of the die's centre, because of the west
end. Every channel is 4.32 um, under the 12 um limit.

Macros
------

Lanes of the north row are placed in R0 and those of the south row in MX, so
that the edge of every lane that carries its pins faces the spine. The ring
ports on the lanes' side edges then run west to east in both rows, so the
ring's hops through the south row (lanes 7, 6, 5, 4) cross a lane on M6.

An SRAM's pins all lie on the west edge of its LEF, on M4. Each SRAM is
turned a quarter, R90 in the north row and R270 in the south row, so that
this edge faces the spine, and is centred in its lane's column, which leaves
22.27 um between neighbouring SRAMs. Turned, the pins are squares of one M4
width on an edge that M4, a horizontal layer, cannot leave, so they are
reached only by V4 vias from M5, and the router needs each pin across an M5
and an M4 track. The placer does not snap turned macros, so the script
moves each SRAM by less than half a track in x and in y until its pins,
0.288 um apart, lie on both.

====== ========== ================ ================
column lane x     north SRAM x     south SRAM x
====== ========== ================ ================
0      34.992     43.944           43.968
1      141.264    150.216          150.240
2      247.536    256.488          256.512
3      353.808    362.760          362.784
====== ========== ================ ================

North lanes stand at y = 141.456 and south lanes at y = 0.024, moved by
0.024 um from the rows' positions by the placer, which puts the lanes' pins
on the top's tracks. The north SRAMs stand at y = 122.592 and the south
ones at y = 90.728.

SRAM abstract
-------------

The top reads the SRAM through its own abstract, not the kit's. The kit's
abstract covers the whole macro with an M4 obstruction and starts its M4
supply pins 24 nm behind the signal pins, while the M4 cover of a V4 via on
a signal pin needs 72 nm to wide metal. No signal pin could then be
reached. The abstract of the top starts the M4 obstruction and the M4
supply pins 0.120 um from the pin edge and is otherwise the kit's. The
floorplan step writes it into the build folder (``scripts/sram_abstract.py``),
and every later step, the GDS merge and the sign-off configuration read
that copy. The SRAM has no layout of its own, so the change opens no gap
in any drawn shape.

Placeable regions and utilization
---------------------------------

The top places cells in three regions only. Rows exist only there, and a
placement blockage covers the rest of the die, which is left to routing and
to the clock trunk. Every macro also carries a halo of 2.16 um (eight rows).

================ ========================================== ==========
region           extent                                     area, um2
================ ========================================== ==========
spine            x 32.832 to 460.080, y 109.620 to 120.420   4,614
west end         x 0 to 32.832, y 90.720 to 139.320         1,596
west strip       x 0 to 5.400, y 0 to 90.720                490
total                                                       6,700
================ ========================================== ==========

The west end's height is not fixed in advance. It grows evenly north and
south of the spine until the three regions hold the top's cells at 52%,
where the cells are the synthesized netlist's with every flop counted as its
scan twin. The netlist of 18,906 cells has 3,479 um2 of such cells, which
sets the west end at 180 rows (48.60 um) and the utilization at 51.9%, or
52.7% with the taps, end caps and trunk cells. The west end still ends
2.16 um short of lane column 0. The rest up to about 60% is kept for the
clock tree and for hold buffers: each of the SRAMs' 1,100 inputs needs about
50 ps of hold delay, some 450 um2 of buffers in the spine.

From release 1.3 the spare cells count in the same 52% (Tusker-PCC
specification, Spare cells). The floorplan adds a budget of spare groups,
the cover of the placeable rows at 27 um plus a reserve of 8, to the cells
and sizes the west end again, until the budget holds. For the 1.3 netlist
(3,485 um2 of cells) the budget is 30 groups (64.7 um2), the west end grows
to 196 rows (52.92 um, y 88.560 to 141.480) and the placeable area to
6,830 um2, where the cells take 51.0% and the cells and the budget 52.0%.
The spare stage then places the groups that its cover needs within that
budget.

clk_tx region
-------------

Every register of clk_tx stands in one region of the spine where the
reference bus enters it, below the north-edge pins of ``ref_data``,
``ref_valid`` and ``clk_tx``. The region holds the reference capture
registers, the FIFO's eight entries with their entry gates, the write
pointer and its Gray copy, the write side's reset delay and core reset
synchronizer, and the clk_tx reset synchronizer ``u_reset.u_sync_tx``,
whose ``rst_tx_n`` input comes from the pin on the south edge. The
floorplan script (``flow/top/tx_region.tcl``) finds these cells by tracing
the clock net from the clk_tx pin through the entry gates, not from a list,
and adds the logic between them and the next registers: the write side's
logic and the read multiplexer over the entries, so that of the entries'
1,544 outputs only the 193 read bits leave the region. The registers of
the FIFO's read side (``rd_data``, ``rd_valid`` and the read pointer) are
on clk_core and stay outside.

The region is a fence. It takes the spine's middle 28 rows and leaves six
rows free along each SRAM edge, where the logic of SRAMs 1, 2, 5 and 6
stands by their pins and the nets that cross the region find room for
their buffers. A region of the spine's full height held the same cells in
117 um, but left 764 nets of over 100 um across it unbuffered, and the
repairs on global routes overfilled the rows around it. The width holds
the region's cells at the placement's density of 62%, which leaves the
rest to the clk_tx tree, the bus's hold buffers and the repairs, and the
region is centred on the lane array's centre, under the bus's pins.

=================================== ==========================================
figure                              value
=================================== ==========================================
clk_tx sinks                        1,760 (1,750 scan flops, 2 asynchronous
                                    reset synchronizer flops, 8 entry gates)
logic behind them                   1,198 cells
cell area A (flops as scan twins)   782 um2
height h                            28 rows, 7.560 um (y = 111.240 to 118.800)
width A / (0.62 h)                  166.914 um (x = 161.892 to 328.806)
=================================== ==========================================

``make check-floorplan-top`` traces the clk_tx sinks in the same way on the
floorplan and placed DEFs and fails on any register clock pin or gate clock
pin of clk_tx outside the region, and on a region that is missing or does
not lie below the clk_tx pin.

Lane placement density
----------------------

The lane's core is sized for 58% utilization, and after the scan swap its
cells fill 57.9% of the free core (4,974 of 8,589 um2). A target density of
0.58 is therefore the lowest that global placement accepts, and it spreads
the cells evenly over the whole core. A higher target lets a region fill up
to it, so the placer pulls cells toward the pins on the spine edge and
toward each other and leaves other regions empty. The lane is placed at
0.70. The empty north corners, southwest corner and lower east edge of the
routed lane above are that spread: at 0.70, 6.6% of the core lies in
5.4 um bins that hold less than 10% of cells.

The figures below come from the lane's floorplan database of the release
1.0 build (run 21), placed again with the commands of the placement step
and only the density changed, then taken through the committed clock tree
and route steps. At 0.70 this repeated the release layout exactly (placed
setup +15.6 ps, routed +19.6 ps, 155.3 mm of routed wire). The global
route after placement, on ideal clocks with the route step's layer
settings, was added for the comparison and is not a step of the flow. The
fullest gcell is the router's report of its most crowded area, as a share
of what detailed routing can fill there. Neither fill nor sign-off was run
on the layouts at 0.58 and 0.85.

=========================================== ============ ============ ============
figure                                      0.58         0.70         0.85
=========================================== ============ ============ ============
core in bins under 10% cells                0%           6.6%         18.4%
setup WNS after global placement (ps)       -119.3       -173.3       -121.6
setup WNS placed, after repair (ps)         +18.9        +15.6        +34.5
half-perimeter wire, placed (mm)            140.5        129.8        118.2
global route after placement (mm)           234.5        220.7        205.7
fullest gcell, after placement              97%          95%          99%
global route after the trees (mm)           234.6        222.3        208.2
fullest gcell, after the trees              97%          94%          100%
gcell edges over capacity, after the trees  1            0            0
violations, first pass of detailed routing  2,911        2,828        3,236
violations left after detailed routing      0            0            0
routed wire (mm)                            166.5        155.3        142.8
setup WNS, routed (ps)                      +20.4        +19.6        +18.4
hold WNS, routed (ps)                       +14.1        +13.0        +11.4
=========================================== ============ ============ ============

Timing does not choose the density. The placement repair closes each one,
and routed setup lies within 2 ps at all three. The density of 0.70 buys
shorter wire while leaving the router room. Against the even spread of
0.58 it shortens the placed wire by 7.6% and the routed wire by 6.7%, and
its fullest gcell after the trees stands at 94% against 97%, which the even
spread reaches at the pins of the spine edge. At 0.85 the routed wire is
8.0% shorter still, but the fullest gcell reaches 100% of what detailed
routing can fill, and detailed routing starts from 14% more violations. The
lane still routes clean there, with no margin left in that spot for a later
change to its logic. At 0.70 it keeps most of the wire that clustering
saves and about 6% of margin at the fullest gcell.

Pins
----

=================================================== ======= =========================================
ports                                               layer   place
=================================================== ======= =========================================
``clk_core``                                        M7      south edge at x = 2.704, under the trunk
``ref_data``, ``ref_valid``, ``clk_tx``             M7      north edge, 0.256 um apart, centred on
                                                            the lane array (x = 245.38)
``rx_*``, ``cancel_*``, ``ring_*``, ``clk_ring``    M4      west edge, y = 90.74 to 139.30
``rst_*_n``, ``test_mode``, ``scan_en``, ``scan_*`` M5      south edge, x = 6.40 to 37.15
=================================================== ======= =========================================

The reference bus crosses the north lane row on M7 into the FIFO in the
middle of the spine, so its pins stand over lanes 1 and 2. The other sides
of the die carry no pins. Each M7 pin is 0.032 x 0.070 um, centred on an M7
track and 0.035 um inside the die, so that no part of it lies outside.

Routing layers
--------------

Signals route on M2 to M7. The lanes' abstracts block M1 to M5, so above a
lane the top routes on M6 and M7 only. Clock nets that reach no register,
the trunk, route on M6 and M7. M8 and M9 carry power only.

Power grid
----------

================ ============================== ======= ============
layer            use                            width   pitch (pair)
================ ============================== ======= ============
M1, M2           rails along the placeable rows 0.018   0.54
M5               straps, cut over the lanes     0.120   5.4
M6               straps, across the lanes' M5   0.288   5.4
                 supply pins and the SRAMs' M4
                 pins
M7               straps                         0.544   10.8
M8               straps                         1.600   8.0
M9               straps, under the bumps        1.600   8.0
================ ============================== ======= ============

The lanes are joined by vias from the top's M6 straps down to their M5
supply pins, and each SRAM by via stacks from M6 to the M4 supply pins that
run north-south once it is turned. Above M5 the vias follow the rule deck,
not the technology LEF: V6 and V7 cuts need 45 nm between them, so their
arrays use a 0.078 um cut pitch, and V8 arrays a 0.114 um pitch. Widths on
M6 and M7 are odd multiples of the minimum width, which the deck requires.

The grid is fed from a bump array on M9: 10 columns 44 um apart and 5 rows
40 um apart, centred on the die (x = 32.04 + 44 i, y = 35.02 + 40 j), VDD
and VSS alternating like a chessboard, 25 VDD and 25 VSS bumps. The M8 and
M9 straps are set from the first column, and the column pitch is a multiple
of half their pitch, so every bump has two straps of its own net under its
16 um pad, 2 and 6 um from its centre. Each bump is a pin of its net on
those straps, and the drop analysis takes three source points on each, at
the pad's centre and 6 um either side, 150 for each net. The floorplan
writes them to ``power_sources.toml`` in the build folder in the form of
the sign-off configuration's ``[power]`` table.

Checks
------

``flow/top/check.tcl`` reads a floorplan or placed DEF and fails on any of:
a die that is not 2:1, a lane in the wrong orientation, an SRAM whose pins
face away from the spine, a channel over 12 um, an east channel outside 4
to 12 um, a standard cell outside the rows, a port off its side or with a
shape outside the die, a utilization outside a given range (50 to 54%
at the floorplan), and a clk_tx sink outside the clk_tx region. On the
floorplan above it reports 52.7%, and on the placed design 56.8%. ``make
check-floorplan-top-bad`` moves ``clk_core`` to the middle of the south
edge, half outside the die, and passes only if the check fails on both
counts. It then moves the second stage of the clk_tx reset synchronizer
back to the west strip, where it stood in release 1.1, and passes only if
the check fails on that register alone.

``flow/spares/check.tcl`` holds each level's spares to the spare plan, on
the lane's placed database and on the top's database with the chains:
count by master, each group's mix, reach, clusters, the clk_tx groups
inside the region and the others outside, tied inputs, open outputs,
dont_touch on the gates and not on the flops, no spare in a chain, the
utilization with and without the spares, and the top's revision byte.
``make check-spares-lane-bad`` and ``make check-spares-top-bad`` break a
copy of the database once for each kind of fault, an untied spare input
among them, and pass only if the check fails with the expected line.
