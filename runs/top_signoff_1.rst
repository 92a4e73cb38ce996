Top level, first whole sign-off
===============================

The routed top of run 16 (top_route_2), rebuilt from a clean build folder
with ``python3 scripts/stages.py top-gds top-views`` on commit eb85c69, went
through a whole ``signoff run signoff/tusker_pcc.toml -j 8``. It took 58
minutes on a machine shared with other runs, the DRC deck and the mutants
most of it. The lanes were the routed lane of the same commit, whose own
whole run (pcc_lane_signoff_3) was open on its mutant bar.

Every layout and timing check passed: setup +23.9 ps at SS, hold +9.9 ps at
FF, 0 router violations, 0.84% static drop over the 50 bump pins on M9 with
each SRAM at 2 mW, and a DRC run that found only the classes of marker that
stock blocks also show. The bench, coverage (98.4% of lines, 96.9% of
branches), mutants (26 of 30 and 14 of 20) and the gate-level runs passed
too. Four checks failed and one stayed open:

=========== ======================================================================
check       finding
=========== ======================================================================
equiv, rtl  the top's scan segments are not in the synthesized netlist or the RTL:
            ``scan_out[50:49]``, 6,273 registers' next states and the 49 scan
            inputs of ``u_lane_0`` differ
crossings   4,553 crossings with no entry: the reference FIFO's words, Gray pointer
            and reset synchronizers, the ring handshake, each lane's quiet flag,
            and the core reset's unclocked assertion into every clk_core register
record      ``runs/signoff.csv`` had no row for the top, which only a run with
            ``--record`` writes
levels      open, because the lane's own run was open
=========== ======================================================================

The configuration gained an ``[[inserted]]`` entry for scan, which holds
``scan_en`` and the first lane's scan inputs at 0 in the comparison, and
the top's ``[[crossing]]`` entries: a reset scheme for each pin's
synchronizer and for the chains behind it, the synchroniser and qualified
schemes of the FIFO and the ring, and one entry of scheme ``other`` for the
core reset's assertion, which reaches the clk_core registers' synchronous
reset through the synchronizer's clear (specification, Clocks, resets and
modes). With them ``--only equiv,rtl,crossings`` passed on the routed top of
run 19 (``build/top-logic``), the crossing of scheme ``other`` printed as
listed and not verified.

The lane's bench was then made exact on the ring's timing, which brought
its mutant count to the bar, and run 19 replaced run 16 as the top's
layout. The second whole run (top_signoff_2) is on both.
