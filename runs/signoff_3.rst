Whole sign-off from a clean clone, release 1.0
==============================================

Commit ``79f16b6`` was cloned into an empty folder, with ``build`` linked to
an empty folder, and built and judged by one command::

    make signoff SIGNOFF_FLAGS=--release

The sign-off command ran on 8 cores (``SIGNOFF_CORES``), the lane's layout
steps on 8 threads and the top's on 4, as the tool notes fix them. The
run started at 18:14:08 and ended at 19:51:08 UTC, 1 hour 37 minutes in
all, on a machine that also ran CI on the same commit for 20 minutes of
it.

Steps
-----

Both levels were rebuilt from the RTL. The top was built and the hand-off
views gathered while the lane's sign-off ran, and the project's own checks
ran beside the top's sign-off. The two comparisons of the hand-off port
slacks ran last, because they read both sign-off runs.

================================================== ====== ======
step                                               result time (s)
================================================== ====== ======
stages lane-gds lane-views                         pass   102
stages top-gds top-views                           pass   237
make handoff                                       pass   739
signoff run signoff/pcc_lane.toml -j 8 --release   pass   2,673
make scan-shift-lane                               pass   13
make scan-shift-lane-bad                           pass   17
make scan-shift-top                                pass   24
make scan-shift-top-bad                            pass   23
make reset-four-state                              pass   0
make reset-four-state-bad                          pass   2
make reset-four-state-netlist                      pass   52
make reset-four-state-netlist-bad                  pass   120
make flat-timing                                   pass   95
make flat-timing-bad                               pass   6
make flat-clock                                    pass   21
make flat-clock-bad                                pass   22
make chip-vt                                       pass   3
make chip-vt-bad                                   pass   2
make chip-layout                                   pass   1
make chip-layout-bad                               pass   2
make idle-ratio                                    pass   605
make idle-ratio-bad                                pass   131
make lane-gate-check                               pass   0
make bench-probes                                  pass   41
make handoff-liberty                               pass   65
make handoff-liberty-bad                           pass   0
signoff run signoff/tusker_pcc.toml -j 8 --release pass   2,703
make handoff-check                                 pass   279
make handoff-check-bad                             pass   63
================================================== ====== ======

``stages`` stands for ``python3 scripts/stages.py --build build``. The
lane's sign-off ran beside the top's stages and ``make handoff``, and the
top's sign-off beside the own checks, so the times overlap.

Verdicts::

    SIGNOFF PASS pcc_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS tusker_pcc: 31 passed; not applicable: frozen, antenna, rebuilt

Both runs applied the release bars (``"release": true`` in each
``report.json``), with ``signoff/pending`` empty. Both die-area goals were
met at the outline derived in the specification, 9,028.9 um2 for the lane
and 105,837 um2 for the top.

The routed databases are those of the runs before: the lane's DEF is
byte-identical to that of run 11 and the top's to that of run 20
(top_hold_1), so the rebuild repeats exactly at the pinned thread counts.

Figures
-------

============================== ======================== ========================
figure                         ``pcc_lane``             ``tusker_pcc``
============================== ======================== ========================
setup slack, SS                +26.2 ps                 +37.5 ps
hold slack, FF                 +10.0 ps                 +11.5 ps
power, workload window         21.0 mW                  225.0 mW (estimate)
static IR drop (share)         0.41% (0.8%)             2.08% (2.2%)
router violations, DRC         0, 0                     0, 0
coverage, lines and branches   98.1%, 96.6%             98.4%, 96.9%
mutants, all and control       27 of 30, 19 of 20       26 of 30, 14 of 20
faults listed, caught          4, 4                     10, 10
wire                           155.3 mm                 471.5 mm
sign-off time                  2,673 s                  2,703 s
============================== ======================== ========================

The project's own checks on the same build:

===================================== =============================================================
check                                 result
===================================== =============================================================
flat timing, both levels              setup +19.6 ps at SS, hold +13.6 ps at FF, both modes
flat clock (SS)                       insertion 537.8 ps (595), skew 75.8 ps (100), lane-gate
                                      spread 5.6 ps, 255.9 to 261.5 ps (30)
SLVT share                            lane 10.3%, top 12.3%, chip 10.5% (32%)
utilization, channels                 lane 61.0%, top 68.4% routed; widest channel 4.32 um (12)
scan shift                            49 lane chains and 51 top chains intact, each equal to its
                                      own recorded length
reset in four states                  RTL and routed netlists, both release orders, no signal
                                      unknown
idle-to-full ratio                    14.386 mW over 185.724 mW, 7.75% (15%), activity simulated
                                      on both routed netlists
bench probes                          error broadcast 3 cycles (3), ring reset margin 2 cycles
                                      (at least 1), all twelve runs pass
lane gate alone                       closes only after ``ring_quiet``, in 4 closes
hand-off port slacks                  0 of 740 to 852 port ends over 1 ps at SS and FF, both modes, both levels
top Liberty against flat timing       within 0.5 ps at SS and FF
===================================== =============================================================

Every bad-input twin failed as it must. Against the record of the last
whole runs (signoff_2), the top's setup slack rose from +28.4 to
+37.5 ps and its hold from +1.6 to +11.5 ps, from the port hold margin
and the setup margin on global routes of run 20. The lane's figures are
unchanged.

The release run compared its figures with ``runs/signoff.csv`` without
writing it, and every figure lay within the record's tolerance. The top's
setup and hold slack and cell area were then renewed there by ``signoff run
signoff/tusker_pcc.toml --only timing,placement,size --record`` on the
release build, which gave the same figures (+37.5 and +11.5 ps, 4,538.6
um2). The top's power and wire length keep run 19's figures, within 0.4%
of the release run's (225.05 mW, 471.5 mm).

A trial of the same command on commit ``7353c89``, before the flow and
checks of this release were merged, passed the lane's sign-off with the
same figures in 5,669 s on a machine loaded by other work, and was stopped
during the top's sign-off once the top's flow had changed.

Not run or not checked
----------------------

* The sign-off DRC deck runs on a sample of windows at each level, as the
  command chooses (36 of the lane's 99).
* Power and drop rest on the SRAM's typical-only model with each SRAM at
  2 mW, so the top's figures are estimates.
* The probes' figures come from the four-state simulator with the binds
  that sign-off's bench may not hold. The mutant check cannot see them.
* No hot corner and no glitch power were analysed.
