Whole sign-off of both levels, second pass
==========================================

The lane and the top were rebuilt from a clean build folder with
``scripts/stages.py`` (the stages of ``make signoff``) on the frozen RTL
(commit 5df060d), and each went through whole ``signoff run`` passes, one at
a time, on a machine shared with other runs.

Lane
----

================ ========= ============================================ ==========
commit           verdict   change and finding                           time
================ ========= ============================================ ==========
896d112          OPEN      the lane rebuilt unchanged; mutants 25 of    57 min
                           30 against 26
f591f18          PASS      the bench's exact ring timing; mutants 27    39 min
                           of 30 and 19 of 20
aea2bc1          PASS      power over the workload window, as at the    50 min
                           top: 21.0 mW and 0.41% of static drop
================ ========= ============================================ ==========

The lane had no ``[power]`` table, so its power was the mean over the whole
150 us of the workload run (17.84 mW), of which the sustained-traffic window
is 16.3 us. The top counts each lane with its own run's figure, so the
lane's configuration now takes the same window as the top's. A trial with
``--only power,ir`` gave 21.0 mW and 0.41% of static drop against the
lane's share of 0.8%, and the fifth run repeated it. Every other figure is
unchanged from the lane's earlier runs: setup +26.2 ps at SS, hold +10.0 ps
at FF, clk_core insertion 172 ps and skew 13.8 ps in the lane, no router or
DRC marker, coverage 98.1% of lines and 96.6% of branches.

Top level
---------

The top of run 19 (top_clock_3), on the lane of the fifth run, passed its
whole run in 32 minutes: SIGNOFF PASS, with ``levels`` reading the lane's
pass. It wrote the top's figures into ``runs/signoff.csv``.

=============================== ================== ===================
figure (sign-off's)             value              limit
=============================== ================== ===================
setup slack, SS                 +28.4 ps           0
hold slack, FF                  +1.6 ps            0
clk_core mean insertion, SS     491.1 ps
clock skew, port skew           53.0 ps, 23.4 ps
clock slew                      30.4 ps
static IR drop                  2.08%              2.2%
power, workload window          225.0 mW           (lanes at 21.0 mW
                                                   each, SRAMs at 2 mW)
router violations, DRC          0, 0
coverage                        98.4% lines,
                                96.9% branches     90%
mutants                         26 of 30, 14 of    26, 14
                                20
=============================== ================== ===================

Two figures stand close to their limits. Hold at FF is +1.6 ps, on
``scan_in[2]`` to ``u_gate_4.close_count[2]``, 9 ps below the flow's own
figure because sign-off's clock arrivals at the fast corner are later than
the flow's; a larger hold margin on input ports was not tried. The static
drop of 2.08% against the top's share of 2.2% rose from 0.84% in the
``--only`` run of run 19, which had left out the lanes' own power; the
lanes now count with their window power of 21.0 mW each.

Project checks
--------------

On the same layouts (run 19 of the top, the lane of run 11):

======================= ==================================================== ==========
check                   figure                                               result
======================= ==================================================== ==========
flat-timing             setup +19.6 ps at SS, hold +12.1 ps at FF, func and  pass
                        shift; +33.0 ps hold at SS
flat-clock              clk_core insertion 532.7 ps (limit 595), skew 74.4   pass
                        ps (limit 100), lane-gate spread 6.7 ps (limit 30)
chip-vt                 SLVT lane 10.3%, top 12.2%, chip 10.4% (limit 32%)   pass
chip-layout             utilization lane 61.0%, top 68.2% routed; widest     pass
                        channel 4.32 um (limit 12)
scan-shift-lane, -top   49 and 51 chains intact, lengths as stitched         pass
reset-four-state        no control signal unknown after reset                pass
idle-ratio              3.74% (14.47 of 387.3 mW) by propagated    pass
                        activity; about 7.7% estimated with a lane's
                        simulated activity (idle_power_2)
======================= ==================================================== ==========

Each check's bad-input case failed as it must. ``make handoff`` gathered
the views of both levels with their checksums.

Not run
-------

``make signoff`` was not run in one piece: its stages, the two sign-off
runs and the checks were run one by one with the same commands.
