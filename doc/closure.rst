Closure figures
===============

Sign-off judges each level on its own. The top level is timed against the
lanes' Liberty views, so its slack leaves out every path inside a lane, and
its clock figures count only the top's own registers. The scripts in
``flow/chip`` read the finished layouts of both levels together and measure
the targets of the specification that sign-off leaves out: timing across
the hierarchy, the clk_core insertion delay, skew and lane-gate arrivals
over the whole chip, the SLVT share, the utilization of each level and the
channels between partitions. Each script prints one line for each figure,
with its limit and PASS or FAIL, and ends with a nonzero status when a
figure fails, when an input is missing, or when a report cannot be read.

Inputs
------

================================= ==========================================================
input                             source
================================= ==========================================================
lane netlist, SPEF and DEF        ``final.v``, ``final.spef``, ``final.def`` of ``make lane-finish``
top netlist, SPEF and DEF         ``final.v``, ``final.spef``, ``final.def`` of ``make top-finish``
                                  (release 1.0) or of ``make eco-top`` (release 1.1)
constraints                       the top's SDC of each mode (``flow/sdc/tusker_pcc_func.sdc``,
                                  ``tusker_pcc_shift.sdc``)
cell timing                       the kit's SS or FF Liberty of the LVT, RVT and SLVT cells
SRAM timing                       the kit's typical view of ``fakeram_256x128``, at both corners
lane abstract                     ``views/pcc_lane.lef`` of the lane, for the top's DEF
================================= ==========================================================

The timing sessions link the two netlists with the lanes kept as
hierarchical instances. Each lane's SPEF is read under its instance name
(``u_lane_0`` to ``u_lane_7``) and the top's own SPEF after them. Every
driver that has loads must then carry parasitics, and a driver without
them, or one whose net is only partly annotated, stops the session. Outputs
that drive nothing (spare adder outputs, the SRAM bits above the 120 of a
history word) have no wire and are passed. The SDC of the mode is
read next, with the clock tree taken as built and all clocks propagated, so
the derates (5% on cells and nets, 10% on the SRAM) are those of the SDC,
and the port budgets count from the mean clock arrival over the registers
of both levels. The top's SPEF is read a second time after the SDC, because
a load set after the parasitics is otherwise timed wrongly.

Checks
------

=================== ============================================================ ===================
target              figure                                                       limit
=================== ============================================================ ===================
``flat-timing``     setup and hold WNS and TNS over every path, and the worst    no negative slack
                    setup and hold paths into the lanes and out of them; one
                    session for each of SS and FF in each of func and shift
``flat-clock``      clk_core insertion delay: the latest arrival at SS (func,    595 ps
                    late, derated) at any rising-edge register of the top and
                    the lanes and at the clock pin of any SRAM
``flat-clock``      clk_core skew: the latest less the earliest of the same      100 ps
                    arrivals
``flat-clock``      lane-gate spread: the latest less the earliest arrival at    30 ps
                    the clock pins of the eight lane gates
``chip-vt``         SLVT share of the cells with a timing view, for the lane,    32%
                    for the top's own cells and for the chip with eight lanes
``chip-layout``     utilization of the lane (cells over its core) and of the     not judged
                    top (its own cells over the area that no placement blockage
                    covers: spine, west end and west strip)
``chip-layout``     width of every channel between partitions                    12 um
=================== ============================================================ ===================

``make chip-checks`` runs all of them and goes on past a failure, so that
every figure is printed. ``make signoff`` runs each of them, and each of
the cases that must fail, beside the sign-off command on the top, on the
lane and the top of release 1.1 (``make eco-check-NAME`` in the patched
copy). The ECO of release 1.1 left every figure of these checks as it was
in release 1.0, to the 0.1 ps. The reports behind the figures are written to
``build/chip``: the worst paths of each session, the arrival at every
clock sink, and the channels.

Skew is taken as the spread of the arrivals over all clk_core sinks of both
levels, not only over registers that share a path. It is the stricter of
the two readings, and it does not depend on which paths the constraints
time. The skew between launching and capturing registers is written beside
it (``path_skew.txt``) for diagnosis and is not judged. Clock gates are no
sinks, and the SRAMs are counted because their clock pins are balanced to
the lanes' flops.

A channel is the gap between a lane and the nearest block facing it, a lane
or an SRAM, or between a lane and the die edge where no block faces it.
The west side of column 0 faces the west end and the west strip, which hold
the top's cells, and is not a channel. The leftovers between the SRAMs of a
row are blocked space, not channels between partitions.

Utilization is printed for both levels and compared with the starting
figures of the specification (58% in the lane, 52% at the top), which
apply to the floorplan and are checked there (``make check-floorplan-top``).
Buffers of the clock trees and of repair are added after that, so the
final figure is given for the record and is not judged. Fillers do not
count, and taps do. The SLVT share counts the cells that have a timing
view, so fillers and taps are left out, and the SRAMs are macros.

Paths through the SRAMs rest on its typical-only view under the SDC's 10%
derate, and their slack is an estimate.

Hold padding of the reference bus
---------------------------------

The reference bus is timed from the clk_tx pin, while its capture
registers (``u_fifo.ref_data_q`` and ``u_fifo.ref_valid_q``) are clocked
with the rest of clk_tx near its mean arrival (Tusker-PCC specification,
Clocks, resets and modes). Hold at the fast corner is therefore met by
buffers that the hold repair inserts on each of the 193 inputs. They are a
known cost of that choice, left for a later recovery that would clock the
capture registers early on a branch of their own.

The padding is found by tracing each ``ref_data`` and ``ref_valid`` port
forward to the registers it reaches. Every one of the 193 ports reaches
exactly one capture register, through buffers alone. On these chains the
buffers of the hold repair carry its instance prefix (``hold``), and they
are the padding. The other buffers on the chains come from the repairs for
slew and setup, and carry the bus from the north edge to registers spread
along the spine. ``make hold-padding`` prints the figures below from the
routed top and lanes, their parasitics and the simulated activity of the
idle and workload windows that ``make idle-ratio`` leaves, with the
typical-corner libraries of the ratio. It fails when a port reaches
anything but buffers and one capture register, and it was seen to fail on
a copy of the top's netlist with one buffer of a chain turned into an
inverter.

Release 1.2 holds the padding to at most 557 hold buffers, a quarter of
release 1.1's 2,227. The script's last line gives the count against that
limit, and ``make hold-padding`` fails above it. Where ``make idle-ratio``
has left no activity, the target simulates it first. The bad case is a
real netlist rather than a lower limit: ``scripts/pad_bus.py`` puts three
more hold buffers in front of each capture register of the routed top,
579 in all, so the copy fails whatever the clean count. A lower limit on
the clean top would test the comparison alone, while the copy also tests
that the tracing finds buffers added to the chains.

The figures are those of the release 1.0 build (run 21, commit
``79f16b6``). The script's totals equal that run's, with 13.540 mW for the
top's own cells and 14.386 mW for all standard cells in the idle window,
and 16.157 and 185.724 mW in the workload window.

=================================== ======================= ======================
figure                              hold buffers            other buffers on the
                                                            chains
=================================== ======================= ======================
cells                               2,227 (1,116 BUFx4,     758 (mostly BUFx2)
                                    1,111 BUFx2, all RVT)
cells a chain                       0 to 19, 11.5 on
                                    average
area                                194.9 um2               57.5 um2
share of the top's own cell area    4.3%                    1.3%
(4,538.6 um2)
power, idle window                  0.580 mW                0.455 mW
power, workload window              0.580 mW                0.455 mW
share of the top's own idle power   4.3%                    3.4%
share of all idle standard-cell     4.0%                    3.2%
power
=================================== ======================= ======================

Release 1.2 puts every clk_tx register in one region below the bus's pins,
with a short tree of its own (Tusker-PCC top-level floorplan, clk_tx
region), and lets the hold repair use the kit's hold buffer (HB4xp67). The
release run of 1.2 (run 26, commit ``65adb60``) counts 453 hold buffers on
the bus (367 HB4xp67, 76 BUFx2 and 10 BUFx4), 1 to 3 a chain and 2.3 on
average, 44.0 um2 and 0.064 mW in either window, against the goal of 557.
The other buffers on the chains are 206 (15.2 um2, 0.095 mW), since the
chains now end in the region instead of along the spine. The figures in
the table are those of release 1.0.

The bus carries the reference carriers in both windows, so the padding
draws the same power in each. Without it the idle-to-full ratio of the
release run would be 7.46% instead of 7.75%. The chains reach no SRAM, so
these figures do not rest on its typical-only model.

Cases that must fail
--------------------

Each script is run once on a broken copy of one input, and the case
passes only if the script fails with the expected line.

====================== ======================================================= ===============================
target                 broken input                                            expected line
====================== ======================================================= ===============================
``flat-timing-bad``    the lane's SPEF cut after 1,000 nets                    ``flat: ... loads on ...: FAIL``
``flat-clock-bad``     the functional SDC with 100 fF on the gated clock of    ``clock: insertion ... at
                       lane 3                                                  u_lane_3/...: FAIL`` and
                                                                               ``clock: skew ...: FAIL``
``chip-vt-bad``        the lane's netlist with every RVT cell swapped for      ``vt: lane ... FAIL``
                       its SLVT twin
``chip-layout-bad``    the top's DEF with ``u_lane_0`` moved 10 um west        ``layout: channel u_lane_0 to
                                                                               u_lane_1 ... FAIL``
``hold-padding-bad``   the top's netlist with three more hold buffers (BUFx2)  ``hold-padding: ... hold
                       in front of each of the 193 capture registers           buffers on the reference bus
                                                                               (limit 557): FAIL``
====================== ======================================================= ===============================

``make chip-checks-bad`` runs the first four.
