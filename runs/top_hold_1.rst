Top level hold at the clk_core ports
====================================

The whole sign-off of run 19 (signoff_2) passed with a hold slack of
+1.6 ps at FF, on ``scan_in[2]`` to ``u_gate_4.close_count[2]`` in both
modes, where the flow's final report read +10.6 ps on the same layout.
Run 20 traces the difference and changes the top's hold repair so that it
covers what sign-off sees (commit c4d1292). Each attempt is the committed top flow from the
floorplan to the merged GDS (``python3 scripts/stages.py top-gds``) on the
synthesized netlist and the routed lane of run 19, followed by ``signoff
run signoff/tusker_pcc.toml --only timing -j 4``, and attempt C also by
``--only layout``. Floorplan, placement and
scan stitching came out identical to run 19, and the clock tree step too
in attempts B and C.

Cause
-----

Sign-off's path and the flow's, both at FF on run 19's ``final.odb``:

========================================= ============ ============
stage                                     flow (ps)    sign-off (ps)
========================================= ============ ============
reference register, early clock arrival   245.8        283.4
``scan_in[2]`` with its BUFx2 driver      5.6          6.8
two buffers to the SI pin                 55.5         53.3
data arrival                              307.0        343.5
capturing register, late clock arrival    279.2        324.9
uncertainty and library hold time         17.1         17.0
slack                                     +10.6        +1.6
========================================= ============ ============

The data path agrees within 1 ps, and both readings take the driver's
timing from the FF library: a session with the FF libraries alone gives
the same +10.6 ps as the flow's two-corner session. Neither side sets a
clock latency, and both propagate the clocks. The difference lies in the
clock arrivals, which sign-off puts 37 to 46 ps later, and in the gap
between the capturing register's late arrival and the reference
register's early one (41.5 against 33.4 ps).

Two things cause it. Sign-off's SPEF, read into the flow's own timer in
the order that sign-off uses (parasitics before the SDC), gives +1.5 ps on
the same path, so the timers agree and the extractions differ. The flow's
final report, on the other hand, read the SDC before extraction. Of the
9 ps between the two, the extraction takes 12.6 ps and the reading order
gives back 3.5:

============================================================ ===========
reading of ``scan_in[2]`` to ``u_gate_4.close_count[2]``, FF hold (ps)
============================================================ ===========
flow's final report, SDC read before the SPEF                +10.6
flow's SPEF, SDC read after it                               +14.1
sign-off's SPEF in the flow's timer, SDC read after it       +1.5
sign-off                                                     +1.6
============================================================ ===========

The twelve nets of the trunk's rule (160 nm wide on M6 and M7) carry up to
3.7 times the resistance in sign-off's extraction (median 2.0) and 0.42 to
0.92 times the capacitance. The trunk's first section (``clk_port_net``,
from the port's buffer to the first repeater, 110 um of M7 and 78 um of
M6) reads 2,575 ohm there and 697 ohm in the flow's. Its wire alone comes
to about 2,300 ohm at the layers' 32 nm default width and to about 460 ohm
at the rule's 160 nm, so sign-off appears to extract the trunk at the
default width. The other
32,000 nets agree within 2% in resistance. Sign-off's mean clk_core
arrival at FF is therefore 304.6 ps against the flow's 268.6 ps.

A port budget counts from the early arrival at the register nearest the
mean, and the capturing register is timed at its late arrival, with no
common clock path to credit. The later trunk widens that gap through the
5% derates, and moves the west end's registers against the mean. Over
every hold endpoint of run 19, sign-off's parasitics took from the flow's
own reading:

=========================== ========= =================== ==================
start                       endpoints loss, mean (ps)     loss, worst (ps)
=========================== ========= =================== ==================
clk_core ports (``rx_*``,   73        9.1                 19.9
``scan_in[0]`` to ``[47]``)
clk_tx ports (``ref_*``,    195       7.4                 17.7 (slack over
``scan_in[50:49]``)                                       28 ps)
clk_ring ports              74        1.3                 6.3 (1.7 where
                                                          under 40 ps)
registers                   6,150     0.7                 22.2 (4.9 where
                                                          under 40 ps)
=========================== ========= =================== ==================

The register that the SDC takes as the mean is chosen when the SDC is
read. In ``finish.tcl`` that happened before extraction, with no wire
parasitics, which put the final report's port hold 3.5 ps and its setup
11.3 ps (+18.1 against +29.4 ps) below a reading on the extracted layout.

Fix
---

Hold repair on global routes (``route.tcl``) now asks 20 ps more of the
clk_core input ports, which covers the largest loss above. It sets their
minimum input delay to -20 ps from the same reference register for the
repair and back to 0 after it, so the SDC itself is unchanged. The routed
and final reports read the SDC again after the SPEF, and the SPEF once
more after that, because the SDC's output loads are timed wrongly until
the parasitics are read again.

Attempt 1 also applied the margin at the clock tree step and estimated
the parasitics there before reading the SDC. Its hold at sign-off rose to
+7.5 ps, but setup fell to +26.3 ps on ``u_summer.capture_q[7][0]`` to
``u_summer.column_q[3][17]``, whose launching and capturing leaf trees
moved about 60 ps apart. Attempt B kept the clock tree step as it was and gave
+10.9 ps of hold, but sign-off read the step normalizer's divider
(``u_step.g_digit[2].divisor_q[1]`` to ``g_digit[3].remainder_q[1]``) at
+25.9 ps. Its trunk wires had changed a little with the new buffers
(launch 3.9 ps and capture 2.8 ps later, data 1.5 ps longer), while the
flow read +29.8 ps. Attempt C, the committed flow, also gives setup repair
on global routes a margin of 25 ps. The global routes read the divider
about 10 ps under its extracted slack (+19.3 against +29.8 ps in B).

Results
-------

Flow figures are read on the finished layout with the SDC read after the
SPEF, as the committed ``finish.tcl`` now does. Run 19's are measured again
that way, with the figures of its old final report in parentheses.
Sign-off's figures are from ``--only timing`` on each layout.

================================== ======================== ========================
figure                             run 19                   run 20 (attempt C)
================================== ======================== ========================
hold FF func, sign-off (ps)        +1.6, ``scan_in[2]`` to  +11.5,
                                   ``u_gate_4.close_        ``u_hist_0.slot[4][12]``
                                   count[2]``               to the SRAM of
                                                            ``u_hist_0``
hold FF shift, sign-off (ps)       +1.6, the same path      +11.5, the same path
setup SS func, sign-off (ps)       +28.4, divider           +37.5, divider
hold SS func, sign-off (ps)        +32.2                    +32.3
hold FF func, flow (ps)            +12.1,                   +13.6,
                                   ``u_hist_1.slot[0][3]``  ``u_hist_4.slot[2][23]``
                                   to the SRAM (+10.6,      to the SRAM
                                   ``scan_in[2]``)
hold FF shift, flow (ps)           +12.1, the same path     +13.6, the same path
worst clk_core port, FF, flow (ps) +14.1, ``scan_in[2]``    +39.2, ``scan_in[13]``
setup SS func, flow (ps)           +29.4, divider (+18.1,   +29.4, ``u_lane_4`` to
                                   ``u_lane_4`` to          ``scan_out[6]``
                                   ``scan_out[6]``)
clock latency, skew, sign-off (ps) 491.1, 53.0              494.4, 47.8
port skew, clock slew, sign-off    23.4, 30.4               23.5, 30.7
(ps)
flat setup SS, hold FF (ps)        +19.6, +12.1             +19.6, +13.6
flat insertion, skew, lane-gate    532.7, 74.4, 6.7         537.8, 75.8, 5.6
spread (ps)
hold buffers                       3,745                    3,902
top's cell area, routed (um2)      4,570 (68.2%)            4,582 (68.4%)
router violations, finish DRC      0, 0                     0, 0
wire, sign-off (mm)                474                      471.5
power, static drop, sign-off       57.0 mW, 0.88%           57.0 mW, 0.85%
die (um)                           460.1 x 230.0            460.1 x 230.0
================================== ======================== ========================

The intermediate attempts, at sign-off:

=========== =========================== ======================= =======================
attempt     change                      hold FF (ps)            setup SS (ps)
=========== =========================== ======================= =======================
1           port margin at the tree and +7.5                    +26.3, summer
            global routes
B           port margin on global       +10.9                   +25.9, divider
            routes only
C           B and a setup margin of 25  +11.5                   +37.5, divider
            ps on global routes
=========== =========================== ======================= =======================

The top's rebuild took 3.5 to 4.7 minutes a run, each ``--only timing``
run 12.5 to 13.5 minutes on the shared machine, and ``--only layout`` 11
minutes. Every check of both groups passed on attempt C, routing with 0
violations, and the antenna check is not applicable. As in run 19's ``--only`` run
(top_clock_3), power and drop leave out the lanes' own power, which a
whole run takes from the lane's sign-off.

The SDC handed off is unchanged. The top's views are written by the same
script from the new layout: the LEF and the views' SDC are identical to
run 19's, and the SS, TT and FF Liberty views differ only through the
layout's extra hold buffers and setup repair.

Flat figures are from ``make flat-clock flat-timing`` on each layout (run
19's from signoff_2). Four figures came out slightly worse than run 19's,
all well inside their limits: sign-off's port skew (+0.1 ps) and clock
slew (+0.3 ps), and the flat insertion (+5.1 ps, limit 595 ps) and skew
(+1.4 ps, limit 100 ps).

Not run or not checked
----------------------

* No whole sign-off run was made on run 20, so equivalence, the benches,
  mutants and the lanes' share of power and drop were not judged, and
  neither were the scan shift simulation and the four-state check of the
  project. ``--only drc,lvs`` passed LVS, and its DRC deck had not finished
  when this record was written.
* The reading that sign-off extracts the trunk's rule at the default width
  rests on the resistance of its wires alone. No other extraction was
  compared, and it is not listed as a fault of the command.
* The clock tree step's repair still reads the SDC before the parasitics
  of the new trees are estimated. Attempt 1 changed that together with the
  margin, so its effect alone is unknown.
* The 20 ps port margin is taken from run 19's losses, and the 25 ps
  setup margin was tried on this one layout. A trunk routed differently
  may lose more, and the flow does not compare the two extractions.
* ``views.tcl`` also reads the SDC before the SPEF. It was left as it is,
  and its printed slack lines read as the old final report did.
