Lane sign-off, first whole run
==============================

The four-tap lane was taken from placement (run 11) through its clock
trees, routing, fill, GDS merge and routed views with ``make lane-cts
lane-route lane-finish lane-gds lane-views``, then through a whole
``signoff run signoff/pcc_lane.toml`` on 8 cores, which took 18 min 38 s.

Every check passed but two. ``mutants`` failed: the bench caught 21 of 30
mutants over all modules (70%, at least 85% required) and 17 of 20 in
control logic (85%, at least 70%). ``record`` had no row yet in
``runs/signoff.csv``, which only a run with ``--record`` writes.

Before this run, chain stitching had left 49 ``scan_out`` nets with two
drivers: the port buffer that synthesis put behind the RTL's tie cell
stayed on a net named after the port. The stitch step now removes every
buffer or tie cell that drove only the old net, and ``structure`` passed.
The configuration gained its ``[[inserted]]`` entry for scan and the
three ``[[crossing]]`` entries of the ring node, after which ``equiv``,
``rtl`` and ``crossings`` passed.

================================ =================== =================
figure (sign-off's)              value               limit
================================ =================== =================
setup slack, SS                  +26.2 ps            0
hold slack, FF                   +10.0 ps            0
clk_core insertion, SS / FF      172.0 / 111.1 ps    200 ps lane budget
clk_core skew                    13.8 ps
static IR drop                   0.34% (2.38 mV)     0.8%
power, workload                  19.1 mW             
router violations, DRC           0, 0                0
line and branch coverage         97.5%, 96.3%        90%
placed cells                     34,598
utilization of the core          61.0%
================================ =================== =================

The DRC deck ran on 36 of the die's 99 windows and set aside 11,771
markers in eight rules that stock blocks break too. ASAP7 has no LVS deck,
so ``lvs`` traced the GDS's metal and vias to the cells' pins and extracted
no device. The ``rtl`` proof left 1,339 of 15,668 compare points, in the
FIR's multipliers, to 20,000 random cycles. The power figure rests on the
bench's workload without cell delays, so glitch power is left out.
