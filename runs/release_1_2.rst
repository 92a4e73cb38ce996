Release 1.2: clock gates and a compact clk_tx domain at the top
================================================================

Release 1.2 lays out the top again from the 1.1 function, with 34 new
clock gates (Tusker-PCC specification, Releases) and every clk_tx register
in one region below the reference bus's pins. The lane keeps its release
1.0 layout and views.

Expected figures
----------------

The figures below were written at commit ``a99ffb9``, before the first
full run of the 1.2 top, from the 1.1 release run's idle power by unit
(run record Idle power ratio from simulated activity) and the synthesis of
the gated RTL. The targets are held as goals: the top's cell area in the
top's sign-off configuration, which measures it, and the others in the
project's script that measures each figure, which fails above its target.

===================================== ============ ================ =================================
figure                                release 1.1  target of 1.2    expected
===================================== ============ ================ =================================
top's own cells, idle (TT)            13.526 mW    at most 8.0 mW   6 to 7 mW: the packers, step
                                                                    normalizer, summer and broadcast
                                                                    registers (4.8 mW) and the clock
                                                                    wires behind the new gates stop
standard cells, full load (TT)        185.733 mW   at most 185.733  183 to 186 mW: the enable muxes
                                                                    go, 34 gates and 70 enable flops
                                                                    come
reference bus hold padding            2,227 cells  at most 557      150 to 400 cells: a clk_tx tree
                                                                    of about 80 ps instead of 273 ps
                                                                    at SS
top's own cell area                   4,540.97 um2 not above 1.1    4,350 to 4,550 um2
clk_tx insertion, SS                  272.9 ps     none             60 to 120 ps
clk_core insertion, flat, SS          537.8 ps     at most 595 ps   540 to 570 ps
clk_core skew, flat, SS               75.8 ps      at most 100 ps   60 to 90 ps
lane-gate arrival spread              5.6 ps       within 30 ps     under 10 ps
SRAMs, idle (estimate)                24.706 mW    reported         under 1 mW: no clock edge
                                                                    without a chip enable
SRAMs, full load (estimate)           25.165 mW    reported         12 to 20 mW
idle-to-full ratio                    7.74%        at most 15%      4 to 5%
===================================== ============ ================ =================================

The 1.1 full-load figure was first written as 185.712 mW, which is run
19's, and was corrected to release 1.1's own figure before any 1.2 run.
The 1.1 idle figure above is run 19's too; release 1.1's own run measured
13.549 mW.

The SRAM figures rest on the SRAM's typical-only Liberty view and are
estimates.

Measured
--------

Release 1.2 was built and signed off in one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit ``65adb60`` with an
empty build folder (Whole run, below). Every figure in this section comes
from that run. The development build of the flow at commit ``4ce7665``
gave byte-identical DEFs of both levels.

===================================== ============ ================ =============== =================
figure                                release 1.1  target of 1.2    expected        release 1.2
===================================== ============ ================ =============== =================
top's own cells, idle (TT)            13.549 mW    at most 8.0 mW   6 to 7 mW       6.058 mW, met
standard cells, full load (TT)        185.733 mW   at most 185.733  183 to 186 mW   185.385 mW, met
reference bus hold padding            2,227 cells  at most 557      150 to 400      453 cells, met
top's own cell area (sign-off)        4,540.97 um2 at most 4,540.97 4,350 to 4,550  4,315.5 um2, met
clk_tx mean at the port registers, SS 278.4 ps     none             60 to 120 ps    180.5 ps
clk_core insertion, flat, SS          537.8 ps     at most 595 ps   540 to 570 ps   544.5 ps, met
clk_core skew, flat, SS               75.8 ps      at most 100 ps   60 to 90 ps     88.2 ps, met
lane-gate arrival spread              5.6 ps       within 30 ps     under 10 ps     7.5 ps, met
SRAMs, idle (estimate)                24.706 mW    reported         under 1 mW      1.031 mW
SRAMs, full load (estimate)           25.163 mW    reported         12 to 20 mW     6.051 mW
idle-to-full ratio                    7.75%        at most 15%      4 to 5%         3.72%, met
===================================== ============ ================ =============== =================

Four figures fell outside their expected range, none outside a target.
The top's cell area came out smaller than expected, since the enable
multiplexers that the gates replace outweigh the gates, their enable flops
and their chains. The SRAMs' idle figure is just above 1 mW. The clk_tx
mean is 180.5 ps, not about 100 ps: the capture registers are
kept within sign-off's 91 ps of the clk_tx mean, so the tree was built
with one buffer above their leaves, and the FIFO's entries sit behind
their gates 30 to 50 ps later. The bus padding still fell to a fifth,
partly because hold repair may now use the kit's hold buffer
(HB4xp67), one of which replaces about two BUFx2 (883 cells with the short
tree alone). The SRAMs' full-load figure is lower than expected: the
view charges an SRAM's power by clock edge (1.1 drew nearly the same in
idle and at full load), and an SRAM is now clocked only in its write and
read cycles. The skew rose by 12 ps, since the gated
summer and broadcast registers arrive earliest (456.3 ps at
``u_summer.gen_column[3]``).

Idle power by unit
~~~~~~~~~~~~~~~~~~

The top's own cells in the idle window of ``test=idle`` (every lane gate
closed), in mW at TT, before (release 1.1's top, run record Idle power by
unit on release 1.1) and after:

============================================ ====== ====== ========= ====== ====== =========
unit                                         1.1    1.1    1.1       1.2    1.2    1.2
                                             regs   idle   full load regs   idle   full load
============================================ ====== ====== ========= ====== ====== =========
history packers (``u_hist_*``)               1.917  2.132  3.081     0.016  0.203  4.339
history SRAM clocks (gates and buffers)      0      0.253  0.253     0      0.097  0.130
step normalizer (``u_step``)                 1.505  1.521  1.776     0.011  0.052  2.722
reference FIFO (``u_fifo``)                  1.007  3.064  3.064     1.040  1.951  1.961
summer (``u_summer``)                        1.028  1.038  2.180     0.070  0.098  3.013
broadcast (``u_bcast``)                      0.402  0.757  0.753     0.276  0.560  0.789
power capture (``u_power``)                  0.267  0.268  0.265     0.267  0.268  0.271
ring node (``u_ring``)                       0.258  0.260  0.260     0.258  0.261  0.261
receive (``u_rx``)                           0.111  0.204  0.202     0.123  0.171  0.168
timing (``u_timing``)                        0.130  0.197  0.220     0.132  0.203  0.233
reset (``u_reset``)                          0.008  0.008  0.008     0.008  0.008  0.008
lane gates (``u_gate_*``)                    0.139  0.143  0.179     0.139  0.143  0.183
clock tree and trunk, clk_core               0      3.260  3.260     0      1.518  1.518
clock tree, clk_ring                         0      0.045  0.045     0      0.054  0.054
clock tree, clk_tx                           0      0.185  0.185     0      0.132  0.132
shared, lane and port logic                  0      0.213  0.436     0      0.340  0.579
top's own cells                              6.772  13.549 16.166    2.338  6.059  16.361
============================================ ====== ====== ========= ====== ====== =========

The gated units (packers, step normalizer, summer) fell from 4.69 to
0.35 mW, and the clk_core tree from 3.26 to 1.52 mW, since the leaves
behind the 34 gates no longer toggle. The FIFO fell by 1.1 mW, most of it
the hold padding and the buffers that the spine-long clk_tx tree needed.
The broadcast's per-lane registers (active, error valid and step) stay on
the free-running clock. At full load the gated units draw more than in
1.1 (packers 4.34 against 3.08 mW), because their clock gates and chains
replace the enable multiplexers of 1.1; the top's own cells rise by 0.2
mW and the lanes fall by 0.5 mW, so the total stays under 1.1's.

clk_tx tree and hold padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== ======================= =======================
figure                                release 1.1             release 1.2
===================================== ======================= =======================
clk_tx sinks                          1,760 along the spine   1,760 in the region
                                                              (x 161.9 to 328.8 um,
                                                              y 111.2 to 118.8 um)
clk_tx mean at the port registers,    278.4 ps, 180.5 ps      180.5 ps, 112.3 ps
SS and FF (hand-off SDC)
hold buffers on the bus               2,227 cells, 194.9 um2  453 cells, 44.0 um2
idle power of the hold buffers        0.580 mW                0.064 mW
===================================== ======================= =======================

New gates
~~~~~~~~~

Each gate's place, clock arrival and the worst slack of its enable path
(``build/top/gates.rpt``, written by the finish step), summarized by kind:

========================= ========================= ================ ================
gates                     place                     clock SS/FF (ps) enable setup SS,
                                                                     hold FF (ps)
========================= ========================= ================ ================
packer, 8                 beside their SRAMs'        352 to 388 /    +311 to +558,
                          spine edge                 205 to 225      +95 to +207
SRAM, 8                   at each SRAM's clock pin   428 to 450 /    +308 to +575,
                                                     243 to 256      +107 to +195
summer lane, 8            among their registers      380 to 408 /    +244 to +551,
                                                     219 to 235      +96 to +241
summer column, 4          among their registers      381 to 396 /    +342 to +483,
                                                     220 to 229      +126 to +180
summer spine, 1           x 198.3, y 111.0 um        313.9 / 186.7   +248.5, +257.4
broadcast column, 4       among their registers      394 to 437 /    +228 to +552,
                                                     229 to 250      +94 to +253
step normalizer, 1        x 205.7, y 109.6 um        268.4 / 164.3   +374.2, +192.7
========================= ========================= ================ ================

The worst enable paths are the broadcast column gate of column 1 (setup
+228.4 ps) and that of column 3 (hold +93.5 ps).

The report took the first path that an unsorted query returned for each
enable, which for the SRAM gates was the path from ``rst_core_n``. Read
again on the release build with the report sorted by slack (release 1.3's
script), the SRAM gates' setup slack at SS is +214.8 to +347.8 ps, not
+308 to +575 ps, and the worst enable setup path is u_hist_3's SRAM gate
(+214.8 ps); every other figure of the table is unchanged. Each SRAM gate is an
ICGx5 SLVT, sized up from the RTL's ICGx1, which took about 190 ps into
the SRAM's 25 fF clock pin.

Record of the top
~~~~~~~~~~~~~~~~~

The first release run failed only at sign-off's record check (see the
first whole run below). After it, every recorded figure of the top in
``runs/signoff.csv`` was renewed from a rebuild of the same sources
(commit ``2406cd6``, whose layout inputs equal those of ``65adb60``), with
``signoff run signoff/tusker_pcc.toml --only bench,size,timing,layout
--record`` (commit ``3419194``). The rows of the retired ECO configuration
of release 1.1 were removed.

================================ =============== ============= =========================================
figure                           before          now           cause
================================ =============== ============= =========================================
setup slack                      +37.5 ps        +45.0 ps      release 1.0's figure, never renewed
hold slack                       +11.5 ps        +13.1 ps      release 1.0's figure, never renewed
synthesized cells                18,890          18,863        gates in place of enable multiplexers
timed endpoints                  31,233          31,585        the gates' enable registers and new paths
cell area, wire length, power,   renewed at      unchanged     renewed from this layout before
excepted endpoints, core area    ``712c0f1``
bench figures                    1.1             unchanged     the function is that of 1.1
================================ =============== ============= =========================================

The power stays at 205.589 mW, the figure of the whole run on this layout
(run 27). The ``--only`` run gave 38.1 mW, because without the lane's own
sign-off report in the build the power check counts each lane at what its
Liberty view states.

Excepted endpoints
~~~~~~~~~~~~~~~~~~

The top's constraints hold 26 exceptions: in each mode two case analyses,
the bounds on the three reset inputs, their hold false path, and a bound
and a hold false path for each of the four crossings between clk_core and
clk_tx or clk_ring. Neither constraint file changed between release 1.1
and 1.2. ``make exception-endpoints`` lists the endpoints of the paths that
each one matches, on the flat routed levels at SS, and where they end. It
was run on the routed 1.1 top (a build of commit ``bea4d13`` with its
ECO) and on the 1.2 top (the build of commit ``2406cd6``):

======================================== ======= ======= ======= =======
exception                                func    func    shift   shift
                                         1.1     1.2     1.1     1.2
======================================== ======= ======= ======= =======
max delay from ``rst_core_n``            1,306   944     1,316   954
max delay from ``rst_tx_n``              7       7       (one    (one
max delay from ``rst_ring_n``            8       8       bound)  bound)
hold false path from the resets          1,319   957     1,316   954
clk_tx to clk_core, bound and hold       198     198     198     198
clk_core to clk_tx, bound and hold       1       1       1       1
clk_ring to clk_core, bound and hold     290     290     290     290
clk_core to clk_ring, bound and hold     324     324     324     324
endpoints under any exception            1,883   1,521   1,880   1,518
======================================== ======= ======= ======= =======

The crossings match the same endpoints in both releases: the FIFO's
synchronizers and held words (198, 1), the lane gates' and lanes' ring
synchronizers and the ring node (290, 324). The whole fall is at the reset
inputs, 362 endpoints in each mode. By unit, the summer's fell from 440 to
52, and the new gates' enable registers added 26 (4 in the broadcast, 2 in
each history unit, 6 in the step normalizer). The summer's data registers
of release 1.1 loaded zeros on the synchronized core reset through their
enable, so the asynchronous assertion of ``rst_core_n`` reached their data
pins through the synchronizer's clear arc. In release 1.2 these 388
registers have no reset term. They sit behind gates that the reset holds
open and are cleared by the masked replicas of the inactive lanes, so no
reset path reaches them. Sign-off's figure fell by 1,448, which is 4 times
362: each reset endpoint is matched by its bound and its hold false path
in each of the two modes. That decomposition is inferred from these
counts, not read from sign-off's report.

No exception misses an endpoint that it must cover or covers one that it
must not. The new endpoints are the gates' enable registers, which load 1
on the reset and whose assertion path is asynchronous like that of every
other register with a reset term. The release of the reset leaves each
synchronizer on its own clock and is timed without exception. The
constraints are unchanged.

Scan outputs in the top's SS view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session that writes the top's Liberty view at SS (``flow/top/views.tcl``,
the committed functional constraints without driving cells, the lanes as
their SS views) prints a setup WNS of -16.5 ps. The paths run from the
chain ends in lane 4 through its ``scan_out[6]``, ``[7]`` and ``[35]`` pins
to the ports, in the functional mode:

.. code-block:: text

    321.7 ^ u_lane_4/clk_core (pcc_lane)
    833.7 ^ u_lane_4/scan_out[6] (pcc_lane)
    899.2 ^ scan_out[6] (out)
   1302.0 ^ u_rx.cancel_i[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
            -409.0  882.7   output external delay
                    -16.5   slack (VIOLATED)

The session reads the constraints before the parasitics, so the port
budgets count from a register picked near the mean clock arrival of a tree
without wires, ``u_rx.cancel_i[1]``, which is among the earliest once the
wires are in. With the parasitics read first, the same session counts from
``u_hist_1.input_data[1]`` and gives +22.2 ps. An integrator who reads the
top's Liberty view in a chip netlist with the hand-off SDC, its drivers and
its 4 fF load sees no negative slack at any scan output (an OpenSTA
session on the hand-off views of the build of ``2406cd6``):

====== ======== ============================ ============================
mode   corner   worst setup (ps)             worst hold (ps)
====== ======== ============================ ============================
func   SS       +64.8 (``scan_out[6]``)      +252.6 (``scan_out[41]``)
func   FF       +281.1 (``scan_out[35]``)    +112.4 (``scan_out[12]``)
shift  SS       +5,352.4 (``scan_out[50]``)  +252.6 (``scan_out[41]``)
shift  FF       +5,616.9 (``scan_out[50]``)  +112.4 (``scan_out[12]``)
====== ======== ============================ ============================

The integration notes state the context and these figures, and ``make
handoff-check`` now times the scan outputs of both levels in the shift
mode at SS and FF in the same way. Its bad case, the top's shift SDC at SS
with the early clk_core arrival 400 ps later, fails at the hold of
``scan_out[41]`` (-147.4 ps). The view session's order of reading was
left as it is, because the view's arcs do not depend on the port budgets.

Stage keys
~~~~~~~~~~

``scripts/stages.py`` keyed each stage on the tools' make include, the
synthesis script and the Makefile, but not on the hook that the top's
route step sources from ``tools/``, nor on the Makefile's other includes.
From commit ``4e3b119`` every stage hashes ``tools/*.mk``, ``tools/*.tcl``,
the Makefile and its includes. This was tried on a copy of the stage
outputs and stamps of the one-piece run's build (commit ``3419194``), in a
clone of the same commit:

======================================= ====================================== =========
checkout                                stages run                             time
======================================= ====================================== =========
unchanged                               none (18 stages unchanged)             0.4 s
a comment line added to the route hook  all 18, ``top-route`` among them       7 min 29 s
======================================= ====================================== =========

A changed hook re-runs every stage, not only the top's route and those
after it, because every stage keys on all of ``tools/``. That is more than
needed, and safe. The re-run gave a top DEF byte-identical to the run's.

First whole run
~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
commit ``65adb60`` with an empty build folder, from 06:08:32 to 08:14:31
UTC (2 hours 6 minutes), on 15 cores beside a CI run of the same commit.
It rebuilt the lane, whose DEF is byte-identical to release 1.0's, and the
top, whose DEF is byte-identical to that of the development build at
``4ce7665``. The steps, as ``build/logs/signoff_summary.txt`` gives them
(the top's sign-off ran beside the own checks from ``scan-shift-lane`` to
``handoff-liberty-bad``):

====================================================== ====== ======
step                                                   time s result
====================================================== ====== ======
``stages lane-gds lane-views``                            143 pass
``stages top-gds top-views``                              471 pass
``make handoff``                                          735 pass
``signoff run signoff/pcc_lane.toml -j 8 --release``     3534 pass
``make scan-shift-lane``                                   16 pass
``make scan-shift-lane-bad``                               19 pass
``make scan-shift-top``                                    29 pass
``make scan-shift-top-bad``                                24 pass
``make reset-four-state``                                   1 pass
``make reset-four-state-bad``                               2 pass
``make reset-four-state-netlist``                          62 pass
``make reset-four-state-netlist-bad``                     149 pass
``make flat-timing``                                       84 pass
``make flat-timing-bad``                                    6 pass
``make flat-clock``                                        23 pass
``make flat-clock-bad``                                    26 pass
``make chip-vt``                                            2 pass
``make chip-vt-bad``                                        4 pass
``make chip-layout``                                        1 pass
``make chip-layout-bad``                                    1 pass
``make idle-ratio``                                       765 pass
``make idle-ratio-bad``                                   138 pass
``make hold-padding``                                      55 pass
``make hold-padding-bad``                                  50 pass
``make lane-gate-check``                                    0 pass
``make bench-probes``                                      52 pass
``make bench-gating``                                      13 pass
``make bench-gating-bad``                                   3 pass
``make handoff-liberty``                                   67 pass
``make handoff-liberty-bad``                                1 pass
``signoff run signoff/tusker_pcc.toml -j 8 --release``   3598 FAIL
``make handoff-check``                                    225 pass
``make handoff-check-bad``                                 59 pass
====================================================== ====== ======

The lane's sign-off ended with SIGNOFF PASS, 29 checks
(``runs/excerpts/pcc_lane_signoff_8.txt``). The top's ended with SIGNOFF
FAIL, 30 checks passed and the record check failed
(``runs/excerpts/tusker_pcc_signoff_5.txt``)::

    FAIL  record       17 of 21 items passed, 0 s
            fail cell_area_um2: 4315.5, recorded as 4538.6 (within 90.8)
            fail excepted_endpoints: 4964, recorded as 6408 (within 0.02)
            fail power_mw: 205.59, recorded as 225.04 (within 4.5)
            fail wire_length_um: 4.6179e+05, recorded as 4.735e+05 (within 9.47e+03)

The recorded figures in ``runs/signoff.csv`` were those of the 1.0 and 1.1
layouts, and release 1.2 moves each of them on purpose: the cell area and
the wire length with the gates in place of the enable multiplexers and the
compact clk_tx domain, sign-off's power with the SRAMs clocked only at
their accesses (189.5 mW of macro power, an estimate, against 209.2 mW).
The excepted endpoints fell from 6,408 to 4,964, a change that was not
traced to its cause. The record was renewed from this build with ``signoff
run signoff/tusker_pcc.toml --only placement,exceptions,power,routing
--record`` and committed. Every other check passed with the release bars:
setup +45.0 ps at SS, hold +13.1 ps at FF, static drop 2.06% (an
estimate, with each SRAM at 2 mW), coverage 1,126 of 1,144 lines and 539
of 556 branches, mutants 26 of 30 and 14 of 20, all 15 planted faults
caught, and the four goals met (the top's cell area, and the three of the
specification's limits file). After the renewal, ``signoff run signoff/tusker_pcc.toml --release`` ran
again on the same build (from 08:33:46 UTC, 3990 s) and ended with SIGNOFF
PASS, 31 checks, the record check among them
(``runs/excerpts/tusker_pcc_signoff_6.txt``). A run that passes in one
piece from a clean clone is still to be made.

One-piece run
~~~~~~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
commit ``3419194``, which holds every change of the items above that the
run reads, with an empty build folder, from 10:52:29 to 12:55:59 UTC (2
hours 3 minutes), on 15 cores. It rebuilt both levels. The lane's and the
top's DEFs and the top's SS Liberty view are byte-identical to those of
the rebuild of commit ``2406cd6`` from which the record was renewed, and
the committed picture of the routed top differs in no pixel from one drawn
from this run's DEF, so the pictures stand. The steps, as ``build/logs/signoff_summary.txt``
gives them (the top's sign-off ran beside the own checks from
``scan-shift-lane`` to ``handoff-liberty-bad``):

====================================================== ====== ======
step                                                   time s result
====================================================== ====== ======
``stages lane-gds lane-views``                            178 pass
``stages top-gds top-views``                              444 pass
``make handoff``                                          686 pass
``signoff run signoff/pcc_lane.toml -j 8 --release``     3238 pass
``make scan-shift-lane``                                   16 pass
``make scan-shift-lane-bad``                               19 pass
``make scan-shift-top``                                    27 pass
``make scan-shift-top-bad``                                21 pass
``make reset-four-state``                                   1 pass
``make reset-four-state-bad``                               2 pass
``make reset-four-state-netlist``                          58 pass
``make reset-four-state-netlist-bad``                     144 pass
``make flat-timing``                                       81 pass
``make flat-timing-bad``                                    5 pass
``make flat-clock``                                        26 pass
``make flat-clock-bad``                                    25 pass
``make chip-vt``                                            3 pass
``make chip-vt-bad``                                        4 pass
``make chip-layout``                                        1 pass
``make chip-layout-bad``                                    1 pass
``make idle-ratio``                                       681 pass
``make idle-ratio-bad``                                   137 pass
``make hold-padding``                                      52 pass
``make hold-padding-bad``                                  51 pass
``make lane-gate-check``                                    0 pass
``make bench-probes``                                      42 pass
``make bench-gating``                                      13 pass
``make bench-gating-bad``                                   2 pass
``make handoff-liberty``                                   61 pass
``make handoff-liberty-bad``                                0 pass
``signoff run signoff/tusker_pcc.toml -j 8 --release``   3590 pass
``make handoff-check``                                    318 pass
``make handoff-check-bad``                                 86 pass
====================================================== ====== ======

Both sign-off runs ended with SIGNOFF PASS, the lane with 29 checks
(``runs/excerpts/pcc_lane_signoff_9.txt``) and the top with 31
(``runs/excerpts/tusker_pcc_signoff_7.txt``), the record check of the top
among them with all 21 figures within 2% of ``runs/signoff.csv``::

    PASS  faults       19 of 19 items passed, 891 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tusker_pcc: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check passed and each failed on its bad input, the scan outputs
of ``handoff-check`` among them (``runs/excerpts/make_signoff_4.txt``). The
figures equal those of the first whole run: setup +45.0 ps at SS and hold
+13.1 ps at FF at the top, +26.2 and +10.0 ps in the lane, flat timing
+19.5 ps setup at SS and +13.7 ps hold at FF, insertion 544.5 ps, flat skew
88.2 ps, lane-gate spread 7.5 ps, idle ratio 3.72%, the top's own idle
power 6.058 mW, full load 185.385 mW, 453 hold buffers on the reference
bus, static drop 2.06% (an estimate), coverage 1,126 of 1,144 lines and
539 of 556 branches at the top, mutants 26 of 30 and 14 of 20 at the top
and 27 and 19 in the lane. All 19 planted faults of the top were caught,
the four new ones of the clock gates among them. The hand-off views in
``build/handoff`` are this run's. ``handoff-check`` found every port end of
both levels within 1 ps of sign-off's at SS and FF in both modes, and every
scan output with positive slack in shift (worst hold +112.4 ps at the top
and +38.9 ps in the lane, both at FF).
