Top level clock insertion
=========================

Run 16 met timing at the top, but the flat clock check over both levels
(``make flat-clock``) failed on the insertion delay: clk_core reached
``u_summer.capture_q[4][7]`` at 616.1 ps against the specification's limit
of 595 ps. Runs 17 to 19 trace the late registers to the top's own local
chains and trunk wires and fix both in the trunk plan's data. Each run is
the committed top flow from the floorplan to the filled and extracted
layout (``make top-floorplan top-place top-scan top-cts top-route
top-finish``) on the synthesized netlist of commit 37202bc and the routed
lane, followed by ``make flat-clock``. Runs 18 and 19 were also timed flat
(``make flat-timing``), and run 19 was merged (``make top-gds``) and
signed off with ``signoff run signoff/tusker_pcc.toml --only timing,layout
-j 4``.

Cause
-----

The flat arrivals of run 16 (slow corner, functional mode, derated) show
that every top register was late, not a few:

=========================== ======= ================ ========
sinks                       count   arrival (ps)     mean
=========================== ======= ================ ========
lane flops                  40,856  524.2 to 553.4   539.3
SRAM clock pins             8       539.9 to 559.7
top registers, west tap     1,173   582.1 to 586.0   584.0
top registers, column 0     980     608.7 to 616.1   613.2
top registers, column 1     922     604.5 to 610.8   607.8
top registers, column 2     747     585.1 to 594.3   589.0
top registers, column 3     611     584.5 to 589.3   586.4
=========================== ======= ================ ========

From a column tap, a top register was reached through the tap's chain of
five BUFx4 (185 ps) and a leaf tree of three buffer levels (126 to 146
ps). A lane flop is reached from the same tap through the lane gate, its
wire and the lane's own tree. The chain had been sized to stand in for
those alone, so the leaf tree's three levels came on top of it, and the
top's registers stood 57 ps after the lane flops on average.

Columns 0 and 1 were a further 19 to 27 ps later than columns 2 and 3.
Taps 0 and 1 were 11 ps late, which is also the lane-gate spread of
11.8 ps. Four wide trunk nets (the section into the split, the split's west
half, the west quarter and the west branch) shared the north M6 line
between x = 82 and 192 um, and the router moved the west quarter's net
38 um onto M7 and over the north SRAM row. The leaf trees of columns 0
and 1, with 980 and 922 registers, were another 10 to 16 ps slower than
those of columns 2 and 3. Column 0's root drives 31 fF against 20 to
22 fF elsewhere, column 1's branch buffers drive 24 to 27 fF against 17 to
22 fF, and column 0 got 52 BUFx8 leaf buffers where the others have
BUFx12f.

Fix
---

The chain of each tap is shorter and faster. Three BUFx4 (run 17) put the
top's registers 11 ps before the lane flops, and scan outputs then missed
setup by 0.3 ps in the finished layout. Their budgets count from the mean
arrival at the top's registers, and the scan outputs of lane 4 leave pins
that lie under SRAM ``u_hist_4``, 67 um from the nearest row, so the lane
drives 13.4 fF and takes 493 to 520 ps from its clock pin. Those paths had
lived on the 57 ps by which the top was late. Run 18 uses a BUFx4 and
three BUFx3 (23 to 24 ps a stage against 34 ps for a BUFx4), which sets the mean of
the top's registers on that of the lane flops at the slow corner.

The trunk's section into the split (run 17) and the west branch with its
tap (run 19) now run half a strap pitch south of the centre line (y =
112.32 um). The north line carries only the split and the two quarters,
and each quarter shares 53 um of it with the split on its own side. In
run 18 the west branch still shared the north line with the west quarter,
whose net took 17 um of M4 and 18 um of M7, and the spread was 10.8 ps.

The SRAMs keep their two buffers from the leaf root, so they stay 45 to
50 ps before the spine registers of their column. 924 of the 1,040 SRAM
input pins of run 17 have 10 to 30 ps of hold slack at the fast corner, so
a later SRAM clock would need hold buffers on most of them. The SRAM pins
are therefore the earliest sinks, and they set the skew.

Results
-------

Flat figures are from ``flow/chip/clock.tcl`` and ``flow/chip/timing.tcl``
on the finished layouts, flow figures from the finish step. Run 16 is the
layout of the top_route_2 record, measured again.

=================================== ============== ============== ============== ==============
figure                              run 16         run 17         run 18         run 19
=================================== ============== ============== ============== ==============
local chain                         5 BUFx4        3 BUFx4        BUFx4,         BUFx4,
                                                                  3 BUFx3        3 BUFx3
trunk lines south of the straps     none           into the split into the split into the split,
                                                                                 west branch
insertion, flat SS (ps)             616.1          546.7          536.1          532.7
top registers, flat SS (ps)         582.1 to 616.1 513.3 to 542.0 497.2 to 536.1 488.8 to 532.7
top less lane flops, mean, SS (ps)  +57.3          -11.2          -1.7           -5.8
top less lane flops, mean, FF (ps)  +12.6          n/a            -19.3          -21.3
SRAM clock pins, flat SS (ps)       539.9 to 559.7 472.4 to 488.7 462.4 to 486.2 458.3 to 473.7
skew, flat SS (ps)                  92.0           74.2           73.7           74.4
lane-gate spread (ps)               11.8           7.3            10.8           6.7
setup WNS, flow (ps)                +26.5          -0.3           +9.1           +18.1
hold WNS at FF, flow (ps)           +11.0          +11.3          +10.7          +10.6
setup WNS, flat SS func (ps)        +19.6          not run        +9.1           +19.6
hold WNS, flat FF func (ps)         +12.2          not run        +1.3           +12.1
hold buffers                        4,324          3,847          3,694          3,745
top's cell area, routed (um2)       4,649 (69.4%)  4,584 (68.4%)  4,556 (68.0%)  4,570 (68.2%)
=================================== ============== ============== ============== ==============

The latest sink of run 19 is ``u_step.queued_power[58]`` (532.7 ps), 62 ps
inside the limit. Run 17's latest sink is a lane flop. The flow's worst
setup path of runs 18 and 19 is either the step normalizer's divider
(``u_step.g_digit[2]`` to ``g_digit[3]``, +9.1 and +29.4 ps, with two hold
buffers of 67 ps on its endpoint in run 18) or a scan output of lane 4
(+14.4 and +18.1 ps). Run 18's flat hold of +1.3 ps is at ``cancel_i[4]``,
whose budget counts from the mean over both levels; the top's registers
stand 19 ps before the lane flops there at the fast corner.

Sign-off of run 19
------------------

Every check of the two groups passed, ``sdc`` included (14 passed, the
antenna check not applicable):

============ ======= ===================================================
check        result  run 19
============ ======= ===================================================
slack        PASS    setup +28.4 ps (SS, ``u_step.g_digit[2]`` to
                     ``g_digit[3]``), hold +1.6 ps (FF, ``scan_in[2]``
                     to ``u_gate_4.close_count[2]``)
clocks       PASS    clk_core port registers at most 15.9 ps from the
                     mean (SS), clk_tx 23.4 ps, clock slew 30.4 ps
routing      PASS    0 violations, 474 mm of wire
electrical   PASS
macros       PASS
power, ir    PASS    57.0 mW, 0.88% static drop
sdc          PASS
============ ======= ===================================================

Sign-off reads a mean clk_core insertion of 491.1 ps at SS (577.4 ps in
run 16), 16.2 ps over the flow's, and a skew of 53.0 ps over the top's
registers. Adding that difference to the flat figures puts the latest top
register at about 549 ps and the SRAM clock pins at about 475 to 490 ps
at sign-off, 46 ps inside the limit; these are estimates, since sign-off
does not report the lanes or the SRAM pins. Its hold slack at
the fast corner is 9.0 ps under the flow's (10.6 ps), where runs 15 and 16
lost 1 to 2 ps. The path is a scan input, whose budget counts from the
register at the mean: sign-off clocks the top's registers about 36 ps
later at the fast corner than the flow does (304.6 against 268.6 ps), and
the difference between the capturing register's late arrival and the
mean register's early one grows with it (41.5 ps against 33.4). The flow's
hold margin of 15 ps no longer covers that.

Not run or not checked
----------------------

* Only ``--only timing,layout`` was run on run 19: no DRC or LVS decks,
  equivalence, simulation or scan shift simulation of the new top.
* Sign-off's hold slack of +1.6 ps at the scan inputs is thin. A larger
  hold margin for the input ports in the flow was not tried.
* The top and the lanes scale differently between corners, since the
  top's chains and leaf trees are RVT and the lanes' trees SLVT: the top's
  registers lead the lane flops by 6 ps at the slow corner and by 21 ps at
  the fast one. Leaf trees of the lanes' make-up were not tried.
* The west tap's tree stands 18 ps before the mean of the top's registers
  at the slow corner (491.4 against 509.9 ps), because the west end is
  compact and its tree shallow. The column trees move by 10 to 25 ps
  between runs with placement, and column 1 was the latest in run 19. The
  leaf trees were not bounded further.
* The wire of the trunk's section into the split took 34 ps in run 17 and
  18 ps in runs 18 and 19, and the west quarter still routes 37 um on M7 in
  run 19. The trunk's wires are not fixed before routing.
