Idle power ratio from simulated activity
========================================

The ratio of the final layouts (run record Idle power ratio on the final
layouts) rested on RTL activity propagated by the timer, which gave each
lane 46.1 mW at full load against 21.0 mW in sign-off's own simulation of
the lane. Simulating the whole chip on its netlists had been too slow, so
``make idle-ratio`` now simulates each level on its own routed netlist. The
RTL run records the port traffic of every lane, each lane's netlist is run
alone under its own recorded traffic, and the top's netlist runs in the
bench with the lanes as RTL. The method is in the verification notes (Idle
power ratio).

The first trials of a lane's replay used the kit's cell models. One lane
took 14 minutes 53 seconds for the workload run, far too slow for eight.
The kit's models carry table-defined flip-flops and the gates of their
timing checks. Models written from the Liberty functions took a
sample of 5 us of the same replay from 82 to 11 seconds, and the whole
workload replay of a lane to 2 minutes 30 seconds. Both model sets matched
the RTL at all 10,978 output changes of lane 0 in the window.

Result
------

``make idle-ratio`` ran at commit ``6bbacb0`` on the signed-off databases
of both levels (``final.v`` and ``final.spef``), and passes::

    idle-ratio: idle standard cells   14.372 mW (top 13.526, lanes 0.846); a lane's clock tree 0.022 mW, its registers 0.026 mW; SRAMs 24.706 mW, not counted
    idle-ratio: full standard cells  185.712 mW (top 16.145, lanes 169.567); a lane's clock tree 3.093 mW, its registers 9.475 mW; SRAMs 25.165 mW, not counted
    idle-ratio: full load of one lane 21.196 mW (lanes from 21.020 to 21.417 mW)
    idle-ratio: cross-check with propagated activity, not judged: idle 14.472 mW over full 387.290 mW = 3.74%
    idle-ratio: idle 14.372 mW over full 185.712 mW = 7.74% (limit 15%): PASS

===================================== ======================= ========================
figure, mW (TT)                       propagated activity     activity simulated on
                                      (``aea2bc1``)           both netlists
===================================== ======================= ========================
idle, top level, own cells            13.669                  13.526
idle, eight lanes                     0.803                   0.846
idle, standard cells                  14.472                  14.372
full, top level, own cells            18.432                  16.145
full, eight lanes                     368.858                 169.567
full, standard cells                  387.290                 185.712
ratio                                 3.74%                   7.74%
===================================== ======================= ========================

The idle figure hardly moves, because the top's own clock trees and
registers make most of it and their activity was already simulated. At
full load the lanes drop to 46%, and the top's own logic from 7.07 to 5.00
mW. The ratio agrees with the earlier estimate of 7.7%, which had taken
one lane's simulated figure for all eight.

Lane 0 agrees with sign-off's lane power over the same workload window
within 1%:

=================== ====================== ===================
one lane, workload  ``u_lane_0``, mW       sign-off, mW
=================== ====================== ===================
clock tree          3.093                  3.03
registers           9.494                  9.46
other cells         8.617                  8.51
total               21.205                 21.0
=================== ====================== ===================

Every lane's netlist matched the RTL at each recorded output change of the
workload window (10,975 to 10,978 a lane). Simulated activity reached
103,014 of the top's 108,385 cell pins (95.04%) and 140,545 of each lane's
140,640 (99.93%) in both runs. Every pin left out lies on a clock network,
where the timer keeps the constraints' clock. The lane clocks at the lane
flops toggle 0 times in the idle window and 2.2003 times a ns in the
workload window.

Run time
--------

The whole target took 12 minutes 7 seconds with three jobs (32.6 minutes
of processor time), the simulator's builds being up to date. An earlier
run of the same steps, with the builds redone in seconds each and the
machine loaded by other work, took 13 minutes 27 seconds. Times of the
last run:

=========================================== =====================
step                                        time
=========================================== =====================
RTL runs, idle and workload, side by side   1 min 23 s
top netlist, idle and workload              42 s and 2 min 43 s
one lane's replay, idle and workload        7 to 9 s, 2.5 to 3.5 min
four power runs, up to three side by side   1.3 to 1.7 min each
=========================================== =====================

Checks seen to fail
-------------------

``make idle-ratio-bad`` writes the top's idle activity one level too deep
and inverts one output change of lane 0's workload traffic. Both fail as
they must::

    idle-ratio: FAIL build/power/misnamed.power: only 0.0% of the cell pins of top carry simulated activity (at least 90.0%)
    activity: FAIL build/power/corrupt_lane_0.log: 1 of 136 output changes differ from the RTL run

A first form of the bad target renamed the design's instance in the top's
file, and the power run stopped at the read, which is a failure too::

    [ERROR STA-0169] build/power/misnamed_top.saif the file has no instance activity_window/bench/dut

A first form of ``make idle-ratio`` removed only the windows before its
runs. Make then took the reports as up to date, because the activity files
between them are kept as secondary files, and printed the old ratio in
under a second. The target now removes every activity file and report
first.

Not checked
-----------

The netlists run in two states without cell delays, so glitches are not
counted (sign-off's check is also without cell delays) and registers
without reset start from a fixed value rather than unknown. The lanes' outputs in the
idle window are not compared, because none changes there, and a lane's
registers that reset does not clear keep their start values through the
idle run. The cell models come from the Liberty functions, and only the
output comparison and the top's bench checks up to the window's end show
that they agree with the kit's. A bit that is 1 when tracing starts gains
one toggle. Only lane 0's parts were compared with sign-off. No ratio was
taken at a hot corner, and the SRAM figures rest on the typical-only view
and are estimates. The run time from an empty build cache of the simulator
was not measured.
