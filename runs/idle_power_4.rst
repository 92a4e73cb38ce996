Idle power by unit on release 1.1
=================================

Release 1.2 recovers idle power at the top, and its goals are judged by
the project's own power scripts: at most 8.0 mW for the top's own cells in
the idle window, no more standard-cell power at full load than release
1.1's, and at
most 557 hold buffers on the reference bus. ``make idle-ratio`` now also
sums the top's own power by unit of the RTL (method in the verification
notes, Idle power ratio), and ``make hold-padding`` counts the padding
against its limit (Closure figures, Hold padding of the reference bus).
Both were run at commit ``66a3d08`` on the routed top of release 1.1 (run
25) with the routed lane of release 1.0, which gives the figures from
before the change.

Result
------

``make idle-ratio`` reproduces the ratio of release 1.1's own run (14.395
over 185.733 mW), and fails both new goals::

    idle-ratio: idle SRAMs 24.706 mW, an estimate from the typical-only view (before: 24.706 mW), not counted
    idle-ratio: full SRAMs 25.163 mW, an estimate from the typical-only view (before: 25.163 mW), not counted
    idle-ratio: idle top's own cells 13.549 mW (limit 8.0 mW): FAIL
    idle-ratio: full standard cells 185.733 mW (limit 185.712 mW): FAIL
    idle-ratio: idle 14.395 mW over full 185.733 mW = 7.75% (limit 15%): PASS

The full-load limit of this run was the figure of run 19 (run record Idle
power ratio from simulated activity). Release 1.1's top, with the ECO's
cells, draws 0.021 mW more, so it failed that line too. The limit was then
set to release 1.1's own figure in its release run, 185.733 mW, which is
what the goal names.

The top's own cells by unit, in mW, each unit's columns from the idle
window and its full load beside them:

============================================ ========= ====== ====== ====== =========
unit                                         registers clock  other  idle   full load
============================================ ========= ====== ====== ====== =========
history packers (``u_hist_*``)               1.917     0      0.215  2.132  3.081
history SRAM clocks (``clk_sram`` buffers)   0         0.253  0      0.253  0.253
step normalizer (``u_step``)                 1.505     0      0.016  1.521  1.776
reference FIFO (``u_fifo``)                  1.007     0.185  1.872  3.064  3.064
summer (``u_summer``)                        1.028     0      0.010  1.038  2.180
broadcast (``u_bcast``)                      0.402     0      0.355  0.757  0.753
power capture (``u_power``)                  0.267     0      0.001  0.268  0.265
ring node (``u_ring``)                       0.258     0      0.002  0.260  0.260
receive (``u_rx``)                           0.111     0      0.093  0.204  0.202
timing (``u_timing``)                        0.130     0      0.067  0.197  0.220
reset (``u_reset``)                          0.008     0      0      0.008  0.008
lane gates (``u_gate_*``)                    0.139     0.003  0.001  0.143  0.179
clock tree and trunk, clk_core               0         3.260  0      3.260  3.260
clock tree, clk_ring                         0         0.045  0      0.045  0.045
clock tree, clk_tx                           0         0.185  0      0.185  0.185
shared, lane and port logic                  0         0      0.213  0.213  0.436
top's own cells                              6.772     3.931  2.846  13.549 16.166
============================================ ========= ====== ====== ====== =========

The registers draw 6.77 mW in the idle window, although every lane gate
is closed: the history packers 1.92, the step normalizer 1.51, the summer
1.03, the FIFO 1.01, the broadcast 0.40 and the rest 0.91 mW. They hold
their data through enables, so their clocks run. The clock trees and gates
draw 3.93 mW, 3.26 of it in the clk_core tree and trunk. The FIFO's other
logic includes the reference bus's buffers, the hold padding (0.580 mW)
and the buffers of the slew and setup repairs (0.455 mW), which carry the
reference carriers in both windows. The history SRAMs' clocks run in every
cycle, so the eight SRAMs draw about as much in the idle window as at full
load by their typical-only view (24.7 against 25.2 mW, an estimate).

``make hold-padding`` counts release 1.1's padding and fails::

    hold-padding: hold buffers on the 193 chains 2227, 194.9 um2 (1116 BUFx4_ASAP7_75t_R, 1111 BUFx2_ASAP7_75t_R)
    hold-padding: idle: hold buffers 0.580 mW, other buffers 0.455 mW, top's own cells 13.549 mW, all standard cells 14.395 mW
    hold-padding: 2227 hold buffers on the reference bus (limit 557): FAIL

Checks seen to fail
-------------------

Both goals of ``make idle-ratio`` and the count of ``make hold-padding``
failed on release 1.1, as above. ``make idle-ratio-bad`` still fails on
both its bad inputs, with the lines of the run record Idle power ratio
from simulated activity (0.0% of the top's pins annotated, and 1 of 136
output changes of lane 0 inverted). ``make hold-padding-bad`` added 579
hold buffers to release 1.1's top, which failed with 2,806, that is 2,227
and the 579 added::

    pad-bus: 579 hold buffers added, 3 in front of each of 193 capture registers, in build/power/padded_top.v
    hold-padding: 2806 hold buffers on the reference bus (limit 557): FAIL

Two broken copies of the idle power report were also given to the ratio
by hand, and both failed: one without the step normalizer's unit lines
(``no cell of the top is named under u_step``) and one with the FIFO's
other logic set to 0.5 mW (``the units add up to 12.177 mW, the top's own
cells draw 13.549 mW``).

Run time
--------

=========================================== =====================
target                                      time
=========================================== =====================
``make idle-ratio``, simulator builds done  10 min 10 s (27.2 min of processor time)
``make idle-ratio``, builds included        11 min 31 s
``make idle-ratio-bad``                     2 min 0 s
``make hold-padding``                       52 s
``make hold-padding-bad``                   51 s
=========================================== =====================

All ran with three jobs for the power runs, and the hold-padding session
on four threads.

Not checked
-----------

The units of the top's own cells follow the names in the routed netlist.
A register or gate is placed by its RTL instance, but a cell that
synthesis or the repairs named by number is placed by what it feeds, so a
cell that a unit's registers drive and another unit's registers load
counts in the second. The breakdown was not compared with any other
measure. The SRAM figures rest on the typical-only view and are
estimates. The release 1.2 top was not yet available, so the goals have
not yet been seen to pass.
