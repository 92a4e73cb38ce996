Whole sign-off from a clean clone, release 1.1
==============================================

Commit ``bea4d13`` was cloned into an empty folder, with ``build`` linked to
an empty folder, and built and judged by one command::

    make signoff SIGNOFF_FLAGS=--release

The sign-off command ran on 8 cores (``SIGNOFF_CORES``), the lane's layout
steps on 8 threads and the top's and the ECO's on 4, as the tool notes fix
them. The run started at 00:54:03 and ended at 03:02:05 UTC, 2 hours 8 minutes in
all, on a machine that also ran CI on the same commit for 27 minutes of it.

Steps
-----

The lane and the 1.0 top were rebuilt from the RTL, then the 1.1 sources
were written, the patched top synthesized and the ECO applied to the 1.0
routed top, with its GDS and views. The top, its ECO and the hand-off
views were built while the lane's sign-off ran, and the project's own
checks ran on the lane and the 1.1 top in the patched copy beside the 1.1
top's sign-off. The two comparisons of the hand-off port slacks ran last,
because they read both sign-off runs.

======================================================= ====== ========
step                                                    result time (s)
======================================================= ====== ========
stages lane-gds lane-views                              pass   155
stages top-gds top-views                                pass   493
stages eco-src eco-synth eco-top eco-gds eco-views      pass   293
make handoff                                            pass   778
signoff run signoff/pcc_lane.toml -j 8 --release        pass   3,437
make eco-check-scan-shift-lane                          pass   14
make eco-check-scan-shift-lane-bad                      pass   16
make eco-check-scan-shift-top                           pass   27
make eco-check-scan-shift-top-bad                       pass   22
make eco-check-reset-four-state                         pass   1
make eco-check-reset-four-state-bad                     pass   1
make eco-check-reset-four-state-netlist                 pass   58
make eco-check-reset-four-state-netlist-bad             pass   120
make eco-check-flat-timing                              pass   91
make eco-check-flat-timing-bad                          pass   7
make eco-check-flat-clock                               pass   30
make eco-check-flat-clock-bad                           pass   30
make eco-check-chip-vt                                  pass   4
make eco-check-chip-vt-bad                              pass   4
make eco-check-chip-layout                              pass   1
make eco-check-chip-layout-bad                          pass   1
make eco-check-idle-ratio                               pass   745
make eco-check-idle-ratio-bad                           pass   169
make eco-check-lane-gate-check                          pass   0
make eco-check-bench-probes                             pass   57
make eco-check-handoff-liberty                          pass   76
make eco-check-handoff-liberty-bad                      pass   0
signoff run signoff/tusker_pcc_eco1.toml -j 8 --release pass   3,790
make handoff-check                                      pass   242
make handoff-check-bad                                  pass   58
======================================================= ====== ========

``stages`` stands for ``python3 scripts/stages.py --build build``, and
``make eco-check-NAME`` for the own check NAME run in the patched copy with
the lane and the ECO's top (``eco_make`` in ``eco/eco.mk``). The lane's
sign-off ran beside the stages and ``make handoff``, and the top's
sign-off beside the own checks, so the times overlap.

Verdicts::

    SIGNOFF PASS pcc_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS tusker_pcc_eco1: 32 passed; not applicable: antenna, rebuilt

Both runs applied the release bars (``"release": true`` in each
``report.json``), with ``signoff/pending`` empty.

The databases repeat those of the runs before: the 1.0 top's DEF is
byte-identical to release 1.0's (run 21), and the ECO's DEF to that of run
22 (eco_1), so the ECO too repeats exactly at the pinned thread counts.

Figures
-------

============================== ======================== ========================
figure                         ``pcc_lane``             ``tusker_pcc`` (1.1)
============================== ======================== ========================
setup slack, SS                +26.2 ps                 +37.6 ps
hold slack, FF                 +10.0 ps                 +11.5 ps
power (workload)               21.0 mW                  225.1 mW (SRAMs at 2 mW)
static IR drop                 0.41%                    2.08% (limit 2.2%)
router violations, DRC         0, 0                     0, 0
coverage, lines and branches   98.1%, 96.6%             98.4%, 96.9%
mutants, all and control       27 of 30, 19 of 20       26 of 30, 14 of 20
faults caught                  4 of 4                   13 of 13
ECO, frozen figures                                     35 added, 14 removed, 0
                                                        moved, 0 resized, 134
                                                        nets rerouted
============================== ======================== ========================

The 1.1 top's sign-off compared its figures with the record of run 24
(``record``, 21 of 21 within tolerance), held pins, pin order, outline,
placement and clock tree to the 1.0 routed top with the fourteen swept
gates and the new flop named (``frozen``), and proved the layout against
the synthesis of the patched RTL (``equiv``) and against that RTL
(``rtl``). Its mutant check drew the same ten survivors as release 1.0's,
all in logic of release 1.0. The 13 faults are the ten of release 1.0,
planted in the patched copy, and the three of release 1.1.

The own checks gave the figures of release 1.0 on the 1.1 top: flat timing
+19.6 ps setup at SS and +13.6 ps hold at FF, insertion 537.8 ps, skew
75.8 ps and lane-gate spread 5.6 ps, SLVT shares of 10.3%, 12.3% and
10.5%, the idle-to-full ratio 7.75% (14.395 over 185.733 mW), the error
broadcast 3 cycles and the ring reset margin 2 cycles, the scan chains
equal to their records, and the hand-off port slacks within 1 ps of
sign-off's in all eight cases (0 ends over 1 ps of 740 to 852), while the
bad SDC failed 348 ends.

Not run in this record: the 1.0 top's own configuration, which ``make
signoff`` leaves out; its last whole run is run 23, which passed.
