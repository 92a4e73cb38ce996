Top level on the placed lane
============================

The lane at ``TAPS`` = 4 (run 8) placed at 101.952 x 88.560 um, larger than
the plan's 89 x 77 um, so the top's outline grew to 460.080 x 230.040 um
(105,837 um2), still 2:1. Its placeable regions hold 3,479 um2 of cells in
6,696 um2 (52.0%). The lanes now carry the timing arcs of their placed
views, so paths into and out of them are timed.

With synthesis aiming at the full period (run 9), repair ended 151.8 ps
short. The worst paths were ripple-carry adders that synthesis had chosen
because its estimate met the clock by 13 ps::

    u_step.divisor[23]      -151.8 ps   lane select and delta addition, FAx1/MAJx2 chain
    u_step.g_digit[7]       -91.6 ps    divider digit, same adder form
    u_summer.total_q[19]    -82.3 ps    summer total

The estimate has no view of the spine, which runs 400 um from the far
column to the west end, so the top is synthesized aiming at 85% of its
period (``SYNTH_AIM`` = 0.85). Synthesis then reported 133 ps to spare,
built faster adders for 0.1% more cell area, and repair closed the top with
30.7 ps to spare (run 10).

======================== ========= =========
figure                   aim 1.0   aim 0.85
======================== ========= =========
cells after synthesis    18,729    18,906
setup WNS, placed (ps)   -151.8    +30.7
setup TNS, placed (ps)   -9,505    0
hold WNS, ideal (ps)     -5.6      -8.7
SLVT share, placed       5.5%      7.5%
======================== ========= =========

Hold is with ideal clocks and is left to the clock tree stage. The scan
flops of the top are swapped in but not yet stitched, so the early
sign-off run notes 6,273 scan inputs without a driver.
