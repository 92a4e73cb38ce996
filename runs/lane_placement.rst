Lane floorplan and placement
============================

The lane of run 6 (``TAPS`` = 6, RTL read at 06:13 UTC, high synthesis
effort) is placed at 58% utilization and meets setup at the slow corner
after repair, with 29.8 ps to spare against the target of -45 ps or
better.

Outline
-------

The core is sized from the cell area as it is after the scan swap (every
DFFHQN becomes an SDFH of the same drive, 0.073 um2 larger), at 58%
utilization and the planned height to width of 77 to 89. The width is
rounded up to a multiple of 8 sites (0.432 um, also 9 M5 tracks) and the
height to a multiple of four rows, so that the lane sits on the top's grid
in both orientations. A margin of 1.08 um is left between core and die.

================================ ======================
cell area after the swap         5,759.8 um2
core                             107.568 x 92.880 um
die                              109.728 x 95.040 um
rows                             344
utilization at the floorplan     57.6%
utilization placed               60.0%
instances placed                 41,115
================================ ======================

Every pin but the ring faces the spine at the bottom edge, on M5, which is
the south edge of a lane in the north row (R0) and the north edge of one
in the south row (MX). ``ring_in_*`` leaves from the west edge and
``ring_out_*`` from the east edge, on M4. The supply grid has M1 and M2
rails and M5 straps of 0.12 um every 5.4 um, which are also the block's
supply pins; the top joins them with M6. Signals route on M2 to M5. Tap
cells stand every 25 um in each row.

Port budgets
------------

Every lane port is registered inside the lane and at the top, about 30 um
apart, and both registers are clocked within the 30 ps spread of the lane
gates. At the slow corner one such path takes 220 ps of the 909 ps cycle:

================================= ======
part                              ps
================================= ======
clock to output (DFFHQNx2)        86
BUFx4 driving 30 um (6 fF)        58
setup                             11
derates (5%)                      8
lane gate spread                  30
clock uncertainty                 27
total                             220
================================= ======

An input needs 181 ps outside and 31 ps inside the lane, an output 122 ps
inside (clock to output, port buffer, derate) and 102 ps outside. The
spare time of the cycle is split evenly, so both levels keep about 330 ps:

=========== ============== ============ ============= ============
direction   max (ps)       min (ps)     reference     reason for min
=========== ============== ============ ============= ============
input       520            0            mean arrival  no hold credit from the top
output      430            -20          mean arrival  top's hold and gate spread
ring        2,250 each way 0 / -20      mean arrival  45% of 5 ns, as at the top
shift       4,000 each way 0 / -20      mean arrival  40% of 10 ns
=========== ============== ============ ============= ============

The minimum input delay takes no credit for the top's fast clock to output
(38 ps), which the gate spread of 30 ps nearly cancels; at outputs the top's
capture hold and the gate spread, less its fast wire, ask the lane to hold
data 20 ps after the edge.

Scan
----

After the floorplan each of the 5,632 flops is replaced by its scan twin
of the same drive and threshold, with SE on ``scan_en``. After a first
global placement the flops are stitched by location: the clk_core flops
are cut into 32 columns of equal count, each running up its left half and
down its right half, so both ends lie at the spine edge near the chain's
pins (173 or 174 flops a chain); the 79 clk_ring flops form one chain by
nearest neighbour. No chain ends on a synchronizer's first stage. The
placement is then refined with the chains in place.

Timing
------

============================== ============ ============ ============ ==========
stage                          setup WNS    setup TNS    failing      hold WNS
                               (ps)         (ps)         endpoints    (ps)
============================== ============ ============ ============ ==========
global placement, no repair    -251.2       -82,188      1,274        4.4
placed, repaired               +29.8        0            0            16.3
============================== ============ ============ ============ ==========

The repair added 1,570 buffers, removed 424, resized 4,084 cells and
changed the threshold of 27,880, for 1.7% of area. Letting the repair
resize the scan flops too gave +15.0 ps on the same netlist, so they stay
as synthesis sized them. Hold is shown with ideal
clocks; it is repaired after the clock tree.

A trial global route of run 6 on M2 to M5 (a quarter of each layer's
tracks held back) left one gcell edge one track over its adjusted
capacity, with free tracks beside it, so the lane routes at this
utilization within M5. ``scan_en`` got a buffer tree of about 320
buffers (at most 42 loads each) from the repair of wire limits; the
adaptation clock gate drives 2,544 flops and clk_core 3,012 more sinks,
which the clock tree has to serve.

Worst paths and the RTL
-----------------------

Before repair the worst paths show where the RTL leaves the least room.
Each row is one structure; slack is at global placement in run 6.

================================================ ========= =================================================
path                                             slack     cause and suggested change
================================================ ========= =================================================
``u_fir.low_b[5][14]`` to ``u_fir.sum_low_b``,   -251 ps   The partial products of all eight terms are
``high_b`` to ``sum_high_b``, ``high_a`` to      to        summed into ``sum_low_*`` and ``sum_high_*`` in
``sum_high_a``, ``low_a`` to ``sum_low_a``       -170 ps   one cycle. Sum four terms in each of two
                                                           registers, then add the two; the cycle this adds
                                                           has to be taken from the early history read
                                                           (A_REPLICA).
``u_nlms.gen_pair[0]``                           -173 ps   The saturating add of the update (``base`` plus
``.gen_part[1].scaled[1]`` to                              ``scaled``, range test and clamp) and the write
``u_nlms.pending_reg[13][0]``                              into the pending set share one cycle, and
                                                           ``scaled`` drives its loads from the smallest
                                                           scan flop (213 ps slew). Register ``sum`` and
                                                           clamp in the next cycle, where the pending
                                                           registers are written.
``u_window.tap[0][7]`` to                        -165 ps   The window's taps cross to the FIR and enter a
``u_fir.high_b[0][21]``                                    multiplier, through its operand choice, in the
                                                           same cycle. A local operand register in the FIR
                                                           (or the choice made one cycle earlier) gives the
                                                           multiplier the whole cycle.
port ``rst_core`` to ``u_nlms.issue[0]`` and     -133 ps   ``rst_core`` is used straight from the port
other registers with a combined clear                      (520 ps of its cycle are outside the lane) and is
                                                           ORed with other clears ahead of the data pins.
                                                           Every lane input is to be registered at the
                                                           lane's edge: register ``rst_core`` and
                                                           ``rst_ring`` first, with copies by region.
================================================ ========= =================================================

After repair the worst paths again run from the window's taps into the
FIR and the update engine (``u_window.tap[13][2]``, +29.8 ps), and the
worst input path is ``rst_core`` (+57 ps).

The slack of a single structure moves by up to 100 ps between runs on
nearly the same netlist, so the structures that led in run 5 belong to the
same list:

* ``u_fir.real_part`` to ``u_fir.total[34]`` (-226 ps): the last FIR stage
  adds or subtracts four words under ``real_part``, which reaches every
  bit of the second operand. Register ``total_a`` and ``total_b`` (or the
  sign-conditioned second operand) one stage earlier and copy
  ``real_part``.
* ``rst_core`` through an OR5 of clears into ``u_loop.late[7]`` (-255 ps),
  as above.
* ``u_nlms.start_pipe[4]`` to ``u_nlms.gen_term[4].accumulator_other[30]``
  (-171 ps): ``restart`` clears the base of all eight 32-bit accumulators
  (256 loads) ahead of their add. Register ``restart`` and ``take`` one
  cycle earlier, with one copy for each term.
* In run 3, ``u_window.read_slot`` to ``u_window.tag[1]`` (-140 ps): the
  next read pointer feeds the tag compares and the fetch choice in the same
  cycle. ``word_next``, ``slot_next`` and ``relocate`` can be registered in
  the first cycle of the lane period, since the fetch is issued in the
  second.

Run 1 missed by 104 ps after repair: ``u_nlms.update_group`` chose the
gradient (an eight-way choice of 32-bit words) and multiplied it by the
step in the same cycle. The RTL of run 2 split that stage.

Other placer
------------

The same floorplan and placement scripts ran unchanged in OpenROAD (26Q2)
on the netlist of run 6, in 5 minutes against 9 s. Its repair stopped
short of the team's placer:

=============================== =========== =========== =========
stage                           setup WNS   setup TNS   failing
=============================== =========== =========== =========
global placement, OpenROAD      -334.9 ps   -157,170 ps 1,846
placed, OpenROAD                -67.3 ps    -1,352 ps   272
placed, team placer (run 6)     +29.8 ps    0           0
=============================== =========== =========== =========

Open
----

The margin of +29.8 ps is thin for the clock tree and routing, which
usually take more. The paths above, and above all the unregistered
``rst_core``, are the places to gain it. The lane is 45% over its planned
size at ``TAPS`` = 6 (see the synthesis record). Routing, the clock tree,
hold repair and the fast corner are not part of these runs.
