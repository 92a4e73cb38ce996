Tusker-PCC clock trunk plan
===========================

clk_core enters at the southwest corner of the die, runs north in the west
strip to the spine and east along the spine to the centre of the lane array,
and splits there as an H-tree: to the two quarter points, then to the four
column taps. At each column tap stand the two lane gates of that column,
which clock the north and the south lane, and a chain of buffers that feeds
the column's SRAMs and spine registers. The west end is fed by a third
branch of the split, built like a column's, so that it arrives with the
columns at every corner. Below the five chains the tree builder makes only
the leaf trees.

The sites, cells and connections below are data of the flow
(``flow/top/trunk_plan.tcl``). The floorplan builds the trunk from them before
placement, so the placer works around fixed repeaters and gates. Positions
are in um on the floorplan built from the routed lane's abstract, and follow
the outline when the lane's size changes. Delays are at the slow corner,
from the routed and extracted top of run 19 (Runs, run table).

Route
-----

The split is at the centre of the lane array (x = 245.376), not of the die,
so that the four column taps lie at equal distance from it. The west end's
logic does not move this centre. The spine's centre line (y = 115.02)
carries a pair of M6 supply straps, so the trunk runs half a strap pitch
north or south of it, where M6 is free. The split and the quarters use the
north line (y = 117.72). The section into the split and the west branch
use the south line (y = 112.32), so that each quarter shares the north line
only with the split's wire on its own side. With all of them on the north
line, four wide nets overlapped between x = 82 and 192 um, and the router
moved the west quarter's net onto M4, M7 and the SRAM row, which made lanes
0, 1, 4 and 5 up to 11 ps late.

======================== ======================= ======================== ======= ======
from                     to                      at                       layer   um
======================== ======================= ======================== ======= ======
``clk_core`` (2.70, 0)   ``clk_port``            (2.700, 1.350)           M7      1.4
``clk_port``             ``clk_trunk``           (82.350, 112.320)        M7, M6  196.0
``clk_trunk``            ``clk_split``           (245.376, 117.720)       M6      163.0
``clk_split``            ``clk_quarter_west``    (139.104, 117.720)       M6      106.3
``clk_split``            ``clk_quarter_east``    (351.648, 117.720)       M6      106.3
``clk_split``            ``clk_branch_west``     (139.104, 112.320)       M6      106.3
``clk_quarter_west``     ``clk_tap_0``, ``_1``   x = 85.968, 192.240      M6      53.1
``clk_quarter_east``     ``clk_tap_2``, ``_3``   x = 298.512, 404.784     M6      53.1
``clk_branch_west``      ``clk_tap_west``        (16.416, 112.320)        M6      122.7
======================== ======================= ======================== ======= ======

The section from ``clk_port`` runs north in the west strip on M7 (110 um)
and then east along the spine's south line on M6 (78 um). The net from
``clk_trunk`` rises to the split's row beside the split. ``clk_branch_west``
stands below ``clk_quarter_west``, on the south line.

The trunk runs on M7 and M6 under a non-default rule of 0.160 um width.
Double width would be 0.064 um, an even multiple of the minimum width,
which the rule deck forbids on M6 and M7 (M6.W.3, M7.W.3) and which the
layers' width table does not list, so the rule takes the next legal width.
At that width the layers' spacing table asks 0.072 um to any other wire,
more than twice the minimum spacing, so the rule keeps the layer's own
spacing value. Global routing keeps clock nets that reach no register on M6
and M7, and counts the tracks that a rule takes. With the spacing doubled
in the rule as well, and the trunk on the straps' line, it found no room on
M6 and routed 90 to 136 um of each spine section on M4 at minimum width,
which made the east half of the H-tree late.

The 361 um from the port buffer to the split are cut into two sections of
198 and 163 um. The plan puts ``clk_trunk`` 163 um west of the split, and
the first section takes the rest, which is longer than the plan's 120 to
160 um between repeaters. Three sections of 120 um would keep to that
range, but two cost less, because the 198 um section costs 12.9 ps of wire
and a repeater about 50 ps.

West branch
-----------

The west end's registers are held to the columns' by the make-up of their
branch, not by a delay tuned at one corner. From the split, a column's
branch is a quarter repeater, about 106 um of wide wire, a tap and a chain
of four RVT buffers; the west branch is a repeater of the quarters' kind
below the west quarter, 123 um of wide wire, a tap and the same chain. Wire
delay does not change between corners and the cells' delay does, so a
branch of other make-up, such as the earlier one that left the trunk at
``clk_trunk`` and made up the missing repeaters and wire with three more
RVT buffers, matches at one corner only. That branch clocked the west end
25 ps before the columns at the slow corner and 32 ps before them at the
fast one after the trees, and in a routed trial 37 ps after them at the
slow corner and 78 ps before them at the fast one.

The west tap is clocked with the column taps (255.7 ps against 252.6 to
258.5 ps), but the west end's registers stand 18 ps before the mean of the
top's registers at the slow corner and 7 ps before it at the fast one. A
column spreads its registers along 100 um of spine, while the west end is
compact, so the west end's leaf tree has less wire. The figures below are
flat arrivals of run 19.

========================== ============== ==============
registers, routed           slow (ps)      fast (ps)
========================== ============== ==============
west end, mean             491.4          280.2
columns 0 to 3, means      503.3 to 528.5 282.5 to 296.0
all top registers, mean    509.9          287.1
lane flops, mean           515.7          308.4
========================== ============== ==============

Repeaters
---------

All repeaters are LVT. On the outline of the planned lane, RVT cells took
the trunk to the lane gates in 280 ps, above its budget, and BUFx24 was
slower than BUFx16f at the loads of that outline (60 to 75 ps against 40 to
50 ps). RVT cells and BUFx24 were not timed on the present outline.

==================== ==================== ============ ========== ========== ========== ==========
repeater             cell                 drives       load fF    in ps      out ps     slew ps
==================== ==================== ============ ========== ========== ========== ==========
``clk_port``         BUFx16f_ASAP7_75t_L  196 um       40.7       5.5        37.7       44.1
``clk_trunk``        BUFx16f_ASAP7_75t_L  163 um       47.4       51.4       93.4       50.7
``clk_split``        BUFx16f_ASAP7_75t_L  319 um       68.9       109.8      160.3      69.8
``clk_quarter_west`` BUFx12f_ASAP7_75t_L  106 um       41.2       176.2      223.0      52.7
``clk_quarter_east`` BUFx12f_ASAP7_75t_L  106 um       36.0       175.3      219.7      46.9
``clk_branch_west``  BUFx12f_ASAP7_75t_L  123 um       35.5       176.4      218.4      48.5
``clk_tap_0..3``     BUFx12f_ASAP7_75t_L  gates, chain 7.6 to 8.1 225.0 to   252.6 to   14.6 to
                                                                  229.8      258.5      15.4
``clk_tap_west``     BUFx12f_ASAP7_75t_L  chain        1.7        229.7      255.7      10.0
==================== ==================== ============ ========== ========== ========== ==========

The split drives three branches of about 106 um each, and its output slew
of 70 ps is the highest of the trunk. From the port to a lane gate the
trunk takes 253.1 to 259.8 ps, inside the plan's 260 ps. It is not the
same in every run: the wire of the section into the split took 34 ps in
run 17 and 18 ps in run 19, so the gates stood at 274.7 to 282.0 ps in run
17.

Every trunk cell and every trunk net down to the taps is marked
dont_touch, so placement repair leaves them as built. The split's net and
the chains' last nets stay free, because registers join them after
placement and the tree builder works below them. Each net is named after
the repeater that drives it with ``_net`` added, since a netlist cannot hold
a cell and a net of one name.

Lane gates
----------

The gates are the ``u_icg`` cells under ``u_gate_0`` to ``u_gate_7``, found by
name. Each stands at its column tap in the spine row nearest its own lane,
with its enable flop (``gate_enable_q``) on the next sites to the west.

===================== ============= ========= ==================
gate                  x             y         row
===================== ============= ========= ==================
north lane of column  tap x - 1.512 119.880   second from the top
south lane of column  tap x - 1.512 109.890   second from the bottom
===================== ============= ========= ==================

The tap drives both gates and nothing else but its chain. It stands on the
trunk's line, 2.2 um below the north gate's row and 7.8 um above the south
gate's, and the gates' arrivals differ by under 2 ps. From each gate the gated clock crosses the SRAM row to its lane's
clock pin, 21.6 um to the north lane's edge and 21.3 um to the south
lane's, and runs along the edge to the pin. The south lanes are mirrored
about the spine, so the two wires of a column are mirror images wherever
the pin stands. A pin near the middle of the edge keeps them short. The
placed lane's clock pin stands 42.444 um from its west corner, 8.5 um west
of the middle, so each wire runs about 7 um along the edge.

The enable flop is clocked from the column's chain like the other spine
registers, about 250 to 270 ps after its gate. The path from the flop to the gate's
enable is a few micrometres long and has the cycle less that difference.

SRAM clocks and local trees
---------------------------

Each tap also drives a chain of a BUFx4_ASAP7_75t_R and three
BUFx3_ASAP7_75t_R. Its last net is the root of the column's leaf tree,
which clocks the enable flops and every spine register of that column
(registers are given to the column whose lane and half channels they stand
over). The chain and the leaf tree below it stand in for the lane gate, its
wire and the lane's own tree, so that the mean arrival at the top's
registers is that of the lane flops, from which the port budgets count.
The leaf trees have three buffer levels and take 125 to 152 ps. A chain
of five BUFx4, sized for the gate and the lane's tree alone, clocked the
top's registers 57 ps after the lane flops (run 16), and one of three
BUFx4 11 ps before them (run 17). The west tap's chain is the same.

================= ========= ================= ===================================
chain             buffers   last buffer in ps registers on the root after placement
================= ========= ================= ===================================
column 0          4         339.3             983
column 1          4         341.5             920
column 2          4         335.7             740
column 3          4         334.2             613
west end          4         335.2             1,169
================= ========= ================= ===================================

The top's chains and leaf trees are RVT and the lanes' trees SLVT, so the
two do not scale alike between corners. In run 19 the top's registers are
6 ps before the lane flops at the slow corner and 21 ps before them at the
fast one, on average.

An SRAM's clock pin lies at one end of its pin edge once the SRAM is turned,
about 42 um from its column tap, and its pin load is 25 fF. Each SRAM is
clocked from its column's leaf root through two BUFx12f_ASAP7_75t_R of its
own (``clk_sram_N_0`` beside the chain's last buffer, ``clk_sram_N_1`` at
the clock pin), which take about as long as the leaf tree's first level and
its wire. The SRAMs are then clocked about 45 ps before the spine
registers that feed them, at 458.3 to 473.7 ps. Most of their inputs have
only 10 to 30 ps of hold slack at the fast corner, so a later SRAM clock
would need hold buffers on most of their 1,040 inputs. The SRAM pins are
the earliest sinks of clk_core and set its skew. Hung from the level above
their nearest leaf buffer, as in the routing trial, they reached 591 ps.

Gates at the top
----------------

Release 1.2 adds 34 clock gates of the top's own (Tusker-PCC specification,
Clock gates at the top), all sinks of clk_core below the taps. Each stands
beside the registers it clocks, at the centre of their bounding box, with
its enable register on the next sites, so that the enable path runs from
register to gate over a few micrometres, as for the lane gates.

======================================== ====== ================== =========================================
gates                                    number column or region   registers behind them
======================================== ====== ================== =========================================
``u_hist_N.u_packer_gate``               8      N mod 4            history N, in the spine
``u_summer.gen_lane[l].u_capture_gate``  8      l mod 4            lane l's summer input stage
``u_summer.gen_column[c].u_column_gate`` 4      c                  column c's adder
``u_bcast.gen_column[c].u_column_gate``  4      c                  column c's error stage
``u_summer.u_spine_gate``                1      spine and west end pair, near and west stages, total and sum
``u_step.u_step_gate``                   1      west end           the step normalizer
``u_hist_N.u_ram_gate``                  8      N mod 4            the clock pin of SRAM N
======================================== ====== ================== =========================================

The summer's spine gate is the one gate whose registers do not stand
together. They run from the pair adders in the spine to the total and the
sum in the west end, so the tree behind it spans most of the spine.

The trees behind the gates are built first, SLVT like the port trees, while
the gates are off the clock. Built in one call with the leaf trees, a
gate's registers were balanced to the leaf tree through the gate alone, not
through its tree, and came up to 470 ps after the others. Each gate is
then clocked from its column's tap, as the lane gates are, through a chain
of BUFx4_ASAP7_75t_R of its own beside the tap, whose length clocks its
registers nearest the mean of the column's other registers: a stage is
first counted at the delay of a local chain's stage and the gate at 35 ps,
and each chain is corrected once by the stages that its registers still
miss. Neither a leaf root nor a leaf tree takes a gate, because its
buffers, the chain's last a BUFx3, slowed every register of the column by
up to 50 ps. In the first routed top of release 1.2 the step normalizer's
gate, whose tree takes about 190 ps, hangs on the west tap itself, the
summer's spine gate on tap 1 through one buffer, and the other 24 gates
through two to four, 74 buffers in all. ``flow/top/gate_report.tcl``
prints each gate's place, its clock's arrival and its enable's setup and
hold slack at the end of the finish step (``build/top/gates.rpt``).

Each SRAM's clock pin is behind its own gate, which takes the place of the
second buffer of the SRAM's path and stands beside the pin. The gate's
enable is the SRAM's chip enable, decoded from the history's registers and
the lane's ``hist_rd_en``, so it is timed like the chip enable, but to the
gate's clock pin instead of the SRAM's. The RTL's ICGx1 drives the pin's
25 fF in 193 ps with a 389 ps edge, so the clock step sizes the eight SRAM
gates to ICGx5_ASAP7_75t_SL, which clocks the pins within 10 ps of the
BUFx12f that it replaces. Where an SRAM's clock pin lies over the clk_tx
region (SRAMs 2 and 5), its gate and the buffer beside the chain join the
region's group and keep their places.

Insertion, skew and the spread at the lane gates are measured as before,
with the registers behind the new gates and the SRAM clock pins behind
theirs among the sinks. ``make flat-clock`` on the first routed top of
release 1.2 read an insertion of 544.5 ps (at ``u_bcast.lane_step[28]``),
a skew of 88.2 ps (the earliest sink a register of the summer's column 3
stage at 456.3 ps) and a spread of 7.5 ps at the lane gates, within 595,
100 and 30 ps. The other figures of this document are still those of run
19, without the new gates.

Budget
------

The budget holds at the slow corner against the 595 ps insertion limit.
The routed figures are flat arrivals over both levels (``make
flat-clock``), derated, on the routed top of run 19 and the routed lane.

========================================== ========== ==================
part                                       budget ps  routed ps
========================================== ========== ==================
trunk to the lane gates, splits included   260        253.1 to 259.8
lane gate and lane tree, mean              240        255.1 to 261.8
insertion to a lane flop                   595        504.0 to 525.5
insertion to an SRAM clock pin             595        458.3 to 473.7
insertion to a top register                595        488.8 to 532.7
skew over all sinks                        100        74.4
arrival spread at the lane gates           30         6.7
========================================== ========== ==================

The lane gate and the lane's tree take 15 to 22 ps more than planned,
which the margin to the insertion limit absorbs. The spread was 0.0 ps in
the estimate on placement, because the H-tree is symmetric and the gates'
loads are equal. Routed, it is 6.7 ps, the west quarter's net still taking
37 um of M7 on its way to tap 0.

Flow
----

The floorplan script builds the trunk (``flow/top/trunk.tcl``): it creates the
repeaters and chains of the plan on the nearest free sites at or east of
their planned places, places the lane gates and their enable flops, hangs
the gates on their taps and the SRAMs and enable flops on their chains, and
leaves every other register on the split's net. After placement,
``flow/top/trunk_connect.tcl`` moves each register to its column's chain. The
tree builder then builds only below the five chains' last nets::

    clock_tree_synthesis -clk_nets {clk_local_0_3_net clk_local_1_3_net clk_local_2_3_net
        clk_local_3_3_net clk_local_west_3_net}

The clock step then builds the trees behind the gates of release 1.2, hangs
each gate on its tap's chain and each SRAM on its own buffer and gate
(``flow/top/cts.tcl``).

``flow/top/trunk_estimate.tcl`` makes the estimates of this document on the
placed top, and ``flow/top/trunk_report.tcl`` prints the arrivals at every
repeater, lane gate and SRAM clock pin and the spread of the gates on any
timed database.
