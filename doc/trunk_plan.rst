Tusker-PCC clock trunk plan
===========================

clk_core enters at the southwest corner of the die, runs north in the west
strip to the spine and east along the spine's centre line to the centre of
the lane array, and splits there as an H-tree: to the two quarter points,
then to the four column taps. At each column tap stand the two lane gates of
that column, which clock the north and the south lane, and a chain of
buffers that feeds the column's SRAMs and spine registers. The west end is
fed by a branch of its own. Below the five chains the tree builder makes
only the leaf trees.

The sites, cells and connections below are data of the flow
(``flow/top/trunk_plan.tcl``). The floorplan builds the trunk from them before
placement, so the placer works around fixed repeaters and gates. Positions
are in um on the floorplan built from the placed lane's abstract (runs 10
and 12 of the run table in ``runs/README.rst``), and follow the outline when
the lane's size changes. Delays are estimates at the slow corner, made on
the placed top before the leaf trees and routing, with the lanes' clock
pins as their abstracts give them.

Route
-----

The split is at the centre of the lane array (x = 249.696), not of the die,
so that the four column taps lie at equal distance from it. The west end's
logic does not move this centre.

======================== ======================= ======================== ======= ======
from                     to                      at                       layer   um
======================== ======================= ======================== ======= ======
``clk_core`` (2.70, 0)   ``clk_port``            (2.700, 1.350)           M7      1.4
``clk_port``             ``clk_trunk``           (86.670, 115.020)        M7, M6  197.6
``clk_trunk``            ``clk_split``           (249.696, 115.020)       M6      163.0
``clk_split``            ``clk_quarter_west``    (143.424, 115.020)       M6      106.3
``clk_split``            ``clk_quarter_east``    (355.968, 115.020)       M6      106.3
``clk_quarter_west``     ``clk_tap_0``, ``_1``   x = 90.288, 196.560      M6      53.1
``clk_quarter_east``     ``clk_tap_2``, ``_3``   x = 302.832, 409.104     M6      53.1
``clk_trunk``            ``clk_tap_west``        (18.576, 115.020)        M6      68.1
======================== ======================= ======================== ======= ======

The section from ``clk_port`` runs north in the west strip on M7 (113.7 um)
and then east along the spine on M6 (84.0 um).

The trunk runs on M7 and M6 under a non-default rule of 0.160 um width and
0.064 um spacing. Double width would be 0.064 um, an even multiple of the
minimum width, which the rule deck forbids on M6 and M7 (M6.W.3, M7.W.3)
and which the layers' width table does not list, so the rule takes the next
legal width with double spacing. Clock nets that reach no register route on
M6 and M7.

The 361 um from the port buffer to the split are cut into two sections of
198 and 163 um. The plan puts ``clk_trunk`` 163 um west of the split, and
the first section takes the rest, which is longer than the plan's 120 to
160 um between repeaters. Three sections of 120 um would keep to that
range, but two cost less, because the 198 um section costs 12.9 ps of wire
and a repeater about 50 ps.

Repeaters
---------

All repeaters are LVT. On the outline of the planned lane, RVT cells took
the trunk to the lane gates in 280 ps, above its budget, and BUFx24 was
slower than BUFx16f at the loads of that outline (60 to 75 ps against 40 to
50 ps). On the present outline the LVT trunk takes 229.5 ps. RVT cells and
BUFx24 were not timed on it.

=================== ==================== ============ ======== ======= ======= ======
repeater            cell                 drives       load fF  in ps   out ps  slew
=================== ==================== ============ ======== ======= ======= ======
``clk_port``        BUFx16f_ASAP7_75t_L  198 um       45.7     4.9     39.3    48.4
``clk_trunk``       BUFx16f_ASAP7_75t_L  231 um       55.4     52.2    101.8   56.1
``clk_split``       BUFx16f_ASAP7_75t_L  213 um       51.3     111.0   160.4   51.9
``clk_quarter_*``   BUFx12f_ASAP7_75t_L  106 um       27.9     164.7   203.7   36.3
``clk_tap_0..3``    BUFx12f_ASAP7_75t_L  gates, chain 4.6      205.0   229.5   11.8
``clk_tap_west``    BUFx12f_ASAP7_75t_L  chain        0.9      103.7   129.1   9.3
=================== ==================== ============ ======== ======= ======= ======

``clk_trunk`` drives the section to the split and the west branch (163 and
68 um). The wire delays of the sections are 12.9 ps (198 um), 9.2 ps
(163 um), 4.3 ps (106 um) and 1.2 to 1.3 ps (53 um). They are computed for
the 0.160 um rule from the layers' minimum-width resistance scaled by width
(2.37 ohm/um on M6, 2.51 on M7) and 0.22 fF/um, a value between the
minimum-width capacitance and that of the wider plate. At minimum width a
163 um section would cost about 33 ps. From the port to a lane gate the
trunk averages 0.44 ps/um over 521 um, splits and tap drivers included.

Every trunk cell and every trunk net down to the taps is marked
dont_touch, so placement repair leaves them as built. The split's net and
the chains' last nets stay free, because registers join them after
placement and the tree builder works below them.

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

The tap drives both gates and nothing else but its chain, over about
6.5 um. From each gate the gated clock crosses the SRAM row to its lane's
clock pin, 21.6 um to the north lane's edge and 21.3 um to the south
lane's, and runs along the edge to the pin. The south lanes are mirrored
about the spine, so the two wires of a column are mirror images wherever
the pin stands. A pin near the middle of the edge keeps them short. The
placed lane's clock pin stands 42.444 um from its west corner, 8.5 um west
of the middle, so each wire runs about 7 um along the edge.

The enable flop is clocked from the column's chain like the other spine
registers, about 240 ps after its gate. The path from the flop to the gate's
enable is a few micrometres long and has the cycle less that difference.

SRAM clocks and local trees
---------------------------

Each tap also drives a chain of five BUFx4_ASAP7_75t_R. Its last net is the
root of the column's leaf tree, which clocks the column's two SRAMs, the two
enable flops and every spine register of that column (registers are given
to the column whose lane and half channels they stand over). The chain's
delay stands in for the lane gate and the lane's own tree, so that the top's
registers and the SRAMs' clock pins are clocked with the lanes' flops. The
west tap leaves the trunk two stages before the column taps, and its chain
has eight buffers.

================= ========= ================= ===================================
chain             buffers   last buffer in ps registers on the root after placement
================= ========= ================= ===================================
column 0          5         364.4             911 and 2 SRAMs
column 1          5         364.4             903 and 2 SRAMs
column 2          5         364.4             744 and 2 SRAMs
column 3          5         364.4             608 and 2 SRAMs
west end          8         364.8             1,259
================= ========= ================= ===================================

The arrival is given at the input of each chain's last buffer. Before the
leaf trees are built, that buffer drives every register of its column
directly, so the arrival at the chains' outputs was not measured.

An SRAM's clock pin lies at one end of its pin edge once the SRAM is turned,
about 42 um from its column tap, and its pin load is 25 fF, so the leaf tree
reaches it through a buffer of its own. The leaf trees are to bring the
top's registers to the lanes' flops at about 470 ps. The number of buffers
in the chains is set again from the lane's measured insertion delay and the
leaf trees as built.

Budget
------

The budget holds at the slow corner against the 595 ps insertion limit.

========================================== ========== ===============================
part                                       budget ps  estimate ps
========================================== ========== ===============================
trunk to the lane gates, splits included   260        229.5
lane gate                                  40         from the lane's clock pin load
lane tree                                  200        the lane's own
insertion to a lane flop                   595        469.5 with the two budgets above
arrival spread at the lane gates           30         0.0
========================================== ========== ===============================

The spread is zero in the estimate because the H-tree is symmetric and the
gates' loads are equal. On the routed top it is measured from the extracted
parasitics with the same report.

Flow
----

The floorplan script builds the trunk (``flow/top/trunk.tcl``): it creates the
repeaters and chains of the plan on the nearest free sites at or east of
their planned places, places the lane gates and their enable flops, hangs
the gates on their taps and the SRAMs and enable flops on their chains, and
leaves every other register on the split's net. After placement,
``flow/top/trunk_connect.tcl`` moves each register to its column's chain. The
tree builder then builds only below the five chains' last nets::

    clock_tree_synthesis -clk_nets {clk_local_0_4 clk_local_1_4 clk_local_2_4 clk_local_3_4 clk_local_west_7}

``flow/top/trunk_estimate.tcl`` makes the estimates of this document on the
placed top, and ``flow/top/trunk_report.tcl`` prints the arrivals at every
repeater, lane gate and SRAM clock pin and the spread of the gates on any
timed database.
