Release 1.3: four repairs of the top level's function
=====================================================

Four faults were found in simulation of the RTL at commit ``2558c35``.
None loses data with the clocks at their rated 1:2 lock, but each broke a
rule of the specification or the interface. They are mended in the top's
RTL at commit ``df1a75f``, with the reference model and the cases at
``cc22162``, the documents at ``b51f1dc`` and the bench's tests at
``c7b9d41`` and after. The lane's RTL and layout do not change. The top is
laid out again by its committed flow, with one change to the routed ECO
(``924fe13``).

Faults and mends
----------------

============================== ======================================== ========================================
fault                          cause                                    mend
============================== ======================================== ========================================
``hist_rd_en`` in a first      the lane's registered strobe and the     the lane gate reopens only after an
cycle after an odd closure     fetch decided from it hold across a      even number of cycles closed, so every
of a lane gate                 stop; after an odd stop the first edge   stop is whole lane periods; closes still
                               lands in the other phase                 land in any cycle
refill shorter than the        ``refilled`` rose after 1,280 samples,   refill of 1,291 samples (D_MAX + 8 - 1)
window at D_MAX                the window reaches 1,287 (TAPS 4) and
                               1,291 (TAPS 8) samples back
reference FIFO off centre      the start was judged on the synchron-    start one cycle after the synchronized
                               ized fill of 4 and read by a registered  fill shows 2; reads land 7 to 9 cycles
                               enable: reads 10 to 12 clk_core cycles   after each write, as long before the
                               after each write, 4 to 6 before the      next
                               next
overflows of 12 to 18 entries  overflow was judged on the read side     each word carries the write pointer's
(mod 16) set no error          from a 4-bit fill, which wraps; the      lap, checked at the read; the writer
                               writer has no view of the reader         flags a lead of 12 over the read pointer
                                                                        synchronized into clk_tx
============================== ======================================== ========================================

The lane-gate route keeps the lane's hardened layout, which its port rule
now states (Tusker-PCC interface, Lane ports). The other route, dropping
the lane's period state at its first edge after a reopening, would have
changed the lane's RTL in four units.

The gate was first tried with its changes allowed only in odd cycles of
the sample period. That fixed every closure to one phase, and the
clock-gating bench's sweep then had no trial that closed a lane in the
cycle of a block power (review finding R22's case), nor could its
frozen_power run close one there. Counting the closed cycles keeps the
close free and only delays a reopening, and every gating run passed.

The FIFO's read-side check of a zero fill was dropped as the underflow
test. Its synchronizer lags the writer by up to two cycles, so it flagged
a 3-period clk_tx stop at some phases without loss. The lap bit sees every
read of an entry not yet written, at the read itself.

FIFO sweep
----------

A phase sweep of the FIFO alone in the simulator, with ``pcc_timing``'s
read enable modelled, was used to place the start (16 clk_tx phases a run,
a hold of clk_core or clk_tx at cycle 400; the harness stayed outside the
project). A run counts as a loss when a word read is not the next one
written, and as an error when TOP_STATUS bit 2 would be set.

==================== ==================================== ====================================
held                 2558c35: runs with loss / error      df1a75f: runs with loss / error
==================== ==================================== ====================================
none                 0 / 0 (reads 10.07 to 11.95 cycles   0 / 0 (reads 7.07 to 8.95 cycles
                     after the write)                     after the write)
clk_core 2, 4        0 / 0                                0 / 0
clk_core 6           16 / 16                              0 / 0
clk_core 8           16 / 16                              8 / 8
clk_core 10 to 16    16 / 16                              16 / 16
clk_core 24 to 100   16 / 0                               16 / 16
clk_core 7,003       not run                              16 / 16
clk_tx 1 to 3        0 / 0                                0 / 0
clk_tx 4             0 / 0                                8 / 16
clk_tx 5             0 / 16                               16 / 16
clk_tx 6 to 20       16 / 16                              16 / 16
==================== ==================================== ====================================

The bench's own tests (``fifo_slip`` at four clk_tx phases, ``fifo_overflow``
with clk_core held 2 to 7,003 cycles and clk_tx 8 to 100) fail on
``2558c35`` and pass on ``df1a75f`` (Tusker-PCC verification, Clock holds
and refills). The FIFO latency F moved from 6 to 5: the top's testbench
matched F at 9 of 16 clk_tx phases (seeds 21 to 36 of the workload run)
and F + 1 at the other 7, where before it matched F + 1 at every phase.

Model and cases
---------------

The model's refill rule is 1,291 samples. Two clock-gating cases reopen
their lanes with the active bits set on the 128-period grid, and a refill
of 1,291 samples then ended one sample after a block boundary, where the
specification lets the change count either way. The model and the RTL took
different blocks (gate_flush failed from period 10,112, gate_enable_alone
from 9,856). Both reopenings moved 16 periods, clear of the boundary, and
every gating run passed. The model also clears a lane's set when the
active bit rises inside a block, as the lane does; every earlier
activation had risen on a block's first sample. The cases were generated
again with ``--fifo-latency 5``.

Layout
------

The lane's flow gave the same DEF as release 1.3's development runs
(md5 ``cc03d12a...``). The top's flow ran through; sign-off's electrical
group then failed on one net:

::

    fail slew/func/SS: 3 pins over; worst hold8384/A 0.3296 ns (at most 0.32), _25019_/A 0.322 ns (at most 0.32)

Hold repair in the routed ECO resized the hold buffer ``hold8384`` from
BUFx2 to BUFx4 where the rows beside the clk_tx region are full, and it was
placed 60 um from the scan flop ``u_fifo.rd_data[125]`` that drives it. The
placement estimate gave that wire 216 ps, inside repair_design's margin,
and sign-off extracted 329 ps. Neither ``-skip_cell_moves`` nor
``-match_cell_footprint`` on the hold repair kept the buffer in place. The
ECO now legalizes the changed cells, routes their nets globally, repairs
slew and load on those routes (2 nets found, 155.8 ps after) and legalizes
the repair's own cells. Sign-off's timing, electrical and crossing groups
then passed.

================================ ================= =================
top, ``--only timing``           before the fix    after
================================ ================= =================
setup (SS)                       +7.6 ps           +12.6 ps
hold (FF)                        +10.4 ps          +12.2 ps
slew                             3 pins over       met
================================ ================= =================

The crossing check passed with the FIFO words' reason restated as the
rate-matched read, and the read pointer and the writer's overflow flag
listed as synchronizers.

First whole run
---------------

``make signoff`` from a clean clone of ``37765a6`` with the record of
``68d3668`` pulled in before the top's sign-off (19:49 to 20:43 UTC, 54
minutes) gave SIGNOFF PASS for the lane (29 checks) and the top (31
checks): top setup +12.6 ps, hold +12.2 ps, power 207.09 mW (goal 207.645,
the SRAMs by their typical-only view, an estimate), cell area 4,296.5 um2.
Every own check passed and failed on its bad input but flat-clock:

::

    clock: skew 108.9 ps, latest less earliest, 451.6 ps at u_summer.gen_lane[7].stage_q[5]$_SDFF_PP0_/CLK, limit 100 ps: FAIL

The latest registers were u_hist_3's, 560.5 ps, behind a packer gate at
x 251 um whose registers the placer had put at x 93 and 377 to 404 um, so
its tree ran six levels across the die. The earliest were the summer's
column 3 stages (lanes 3 and 7), one SLVT buffer below their gates. By
gate, against the top's mean of 482.6 ps at SS:

================================== ============ ============
gate                               earliest     latest
================================== ============ ============
u_summer.gen_lane[7] capture       -21.4 ps     -20.0 ps
u_summer.gen_lane[3] capture       -19.9 ps     -18.0 ps
u_summer.gen_column[3] column      -18.8 ps     -14.7 ps
(next earliest, u_hist_7 packer)   -7.3 ps      -5.8 ps
u_step                             +23.6 ps     +70.4 ps
u_hist_3 packer                    +81.6 ps     +88.5 ps
================================== ============ ============

Swapped by hand in a probe, u_hist_3's gate to SLVT brought its registers
23.7 ps earlier, and the summer gates' buffers to RVT took theirs 16.4 ps
later. Fixing the late tree alone would have left 100.5 ps, since the
ungated FIFO and history registers come at 552.1 ps. The ECO now does both
by threshold (``5d34ced``). On its build: flat skew 89.6 ps (insertion
552.0 ps, earliest 462.4 ps at u_gate_4.hist_en), flat setup +9.1 ps at
SS, sign-off's timing group passing at setup +12.6 ps and hold +12.2 ps.

The rest of that run, for comparison with 1.3's development run of
``4892243``:

================================ ================= =================
figure                           4892243           37765a6
================================ ================= =================
lane setup / hold                +33.0 / +9.5 ps   same layout
top setup / hold (sign-off)      +19.4 / +9.8 ps   +12.6 / +12.2 ps
flat setup SS / hold FF          +12.2 / +11.4 ps  +4.8 / +12.7 ps
flat skew                        96.1 ps           108.9 ps
top cell area                    4,215.6 um2       4,296.5 um2
power (sign-off, estimate)       206.389 mW        207.09 mW
top's own idle                   5.960 mW          6.102 mW
full-load standard cells         186.214 mW        186.821 mW
bus hold padding                 395 cells         397 cells
================================ ================= =================

Second whole run
----------------

``make signoff`` from a clean clone of ``5d34ced`` (20:38:36 to 21:36:36
UTC, 58 minutes) gave SIGNOFF PASS for the lane (29 checks) and the top
(31 checks, lock compared), and every own check passed and failed on its
bad input; ``make handoff-check`` passed (excerpts
``runs/excerpts/make_signoff_7.txt``, ``pcc_lane_signoff_13.txt``,
``tusker_pcc_signoff_11.txt``; run 32's are ``make_signoff_6.txt``,
``pcc_lane_signoff_12.txt``, ``tusker_pcc_signoff_10.txt``). The ECO swapped
u_hist_3's packer gate to SLVT and one buffer under each of the summer's
column 3 gates to RVT.

================================ ==================== ====================
figure                           limit or goal        5d34ced
================================ ==================== ====================
lane setup / hold (sign-off)     met                  +33.0 / +9.5 ps
top setup / hold (sign-off)      met                  +12.6 / +12.2 ps
flat setup SS / hold FF          no negative slack    +9.1 / +12.7 ps
flat insertion                   at most 595 ps       552.0 ps
flat skew                        at most 100 ps       89.6 ps
lane-gate spread                 within 30 ps         11.6 ps
port skew clk_core (top, SS)     at most 45.45 ps     38.9 ps
coverage, top                    90%                  98.6% lines, 97.1%
                                                      branches
mutants, top                     26 of 30, 14 of 20   26, 14
coverage, lane                   90%                  98.1%, 96.6%
mutants, lane                    26 of 30, 14 of 20   27, 19
static IR drop                   lane 0.8%, top 2.2%  0.37%, 2.08%
                                                      (estimates)
SLVT share                       at most 32%          lane 11.2%, top 12.4%,
                                                      chip 11.3%
top's own idle power             at most 8.0 mW       6.103 mW
full-load standard cells         at most 187.239 mW   186.812 mW
idle ratio                       at most 15%          3.75%
power, sign-off (estimate)       at most 207.645 mW   207.08 mW
bus hold padding                 at most 557 cells    397 cells
top cell area                    at most 4,540.97 um2 4,297 um2
================================ ==================== ====================

The power figures rest on the SRAM's typical-only model and are estimates.
The full-load standard cells stand 0.43 mW under their goal.

Rehearsal on the repaired layout
--------------------------------

``make rehearsal``, ``rehearsal-bad`` and ``rehearsal-signoff`` ran in the
clone of ``5d34ced`` on a copy of its routed top, with the mapping of the
rebuilt read-out (run record Release 1.3). It used 44 spares of groups g00
to g03 and g05 to g07, added, removed, moved or resized no cell, made 121
connections (the longest 27.4 um from its net's nearest pin, within 30 um)
and rerouted 122 nets (44 new, 67 with changed pins, 11 moved aside) with
no router violation, touching M1 to M7 and V1 to V6; the cells and supply
nets are unchanged.

======================== ================= =================
rebuilt paths            base              changed
======================== ================= =================
SS setup / hold          +236.4 / +79.4 ps +26.0 / +117.9 ps
FF setup / hold          +444.0 / +30.5 ps +422.2 / +49.8 ps
======================== ================= =================

The four bad cases failed as intended (no free spare flop within 30 um, a
spare in use, 95 connections beyond a reach of 1 um, and 28 router
violations left on the copy with a short). The scratch sign-off passed
equivalence, frozen base layers, routing and every timing check (11
checks, ``SIGNOFF PARTIAL`` by its ``--only``): setup +9.9 ps and hold
+12.2 ps over the whole changed top. The rebuilt paths' setup at SS is
+26.0 ps where the layout of ``4892243`` gave +104.1 ps.

The top's record took sign-off's power from this run's build with the
lane's whole run beside it, 207.078 mW (an estimate, the SRAMs by their
typical-only view).

Not done or open
----------------

- The workload run's read of every lane's LANE_STATUS at about period
  5,660 finds lane 2 not adapting at the 9 clk_tx phases that give F
  (seeds 21 to 36 of that run); its sign-off seed gives F + 1 and passes.
  Traced with probes at seeds 21, 23, 30 and 34 and against the model: at
  F, lane 2's loop dithers between delays 232 and 233 (LOOP_CFG 0xC0C00)
  and steps at the lane boundary strobe 5,658, and the adapting bit is 0
  from that step until the block's first error (periods 5,658 to 5,666),
  where the read lands. The model steps at the same boundaries (sample
  5,664, 6 later, as the lane loads a block's first sample 6 periods
  ahead). The design and the model agree; the bench's single read assumes
  F + 1. Taking the bit from either of two reads would mend it; not done.
- The refill test catches the old RTL through a lane adapting a block
  early, not through the stale samples themselves: after a tx reset the
  positions not yet refilled hold zeros (Tusker-PCC verification, Clock
  holds and refills).
- ID still reads 0x5043_4302, so software cannot tell release 1.3's F from
  that of release 1.2 by the register.
