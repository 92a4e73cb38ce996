Top level routing, second run
=============================

The faults that the routing trial (top_route_trial) found in the floorplan
and the clock tree are mended in the committed steps, and the top now goes
from synthesis to a routed, filled, extracted and merged layout with no
router marker through ``make top-synth top-floorplan top-place top-scan
top-cts top-route top-finish top-gds``, on the routed lane's views and on
4 threads. Run 15 is that flow at commit 18b8661. Run 16 adds the move of
the FIFO's clock gates (commit b3cad86). Each was signed off with
``signoff run signoff/tusker_pcc.toml --only timing,layout -j 4``.

Causes and fixes
----------------

The SRAMs' pins could not be reached with the kit's abstract, whose M4
obstruction and supply pins come within 24 nm of the signal pins.
``scripts/sram_abstract.py`` now writes the top's own abstract, with both
starting 0.120 um from the pin edge, into the build folder at the floorplan
step. Every later step, the GDS merge and the ``[[macro]]`` entry of the
sign-off configuration read it, and the floorplan places each SRAM with its
pins across M4 and M5 tracks, which the route step did before.

The lane columns stood against the east edge, so the ring's hop from lane 3
to lane 7 had no room. They moved west by one channel of 4.32 um; the west
end lost that width and grew from 162 to 180 rows. The outline stays
460.080 x 230.040 um. The floorplan check also holds the east channel to 4
to 12 um and every pin shape inside the die. ``clk_core`` and the
reference bus pins are placed 35 nm inside the die on M7 tracks, and the
trunk's nets are named after their repeaters with ``_net`` added.

Global routing gave up the trunk's M6 and M7 range wherever the wide rule
did not fit, and in a test with the rule taken off it kept the whole trunk
there. Two things made it not fit: the trunk ran on the spine's centre
line, which carries a pair of M6 supply straps, and the rule doubled the
spacing, which the spacing table of a 0.160 um wire already exceeds (0.072
um). The trunk now runs half a strap pitch north of the centre line and
the rule keeps the layer's own spacing; layers are held by the standard
clock range (``set_routing_layers -clock``). The global guides of the four
spine sections held 104 to 136 um of M4 each before, and the routed trunk
keeps 1 to 21 um of M4 now, at its repeaters.

The west tap's chain of eight RVT buffers made up for two LVT repeaters and
about 320 um of wire, which it matched at one corner only. The west end is
now a third branch of the split, with a repeater of the quarters' kind and
the columns' chain of five, so its registers follow the columns at both
corners. The SRAMs, hung from the level above their nearest leaf buffer,
reached 591 ps; each is now clocked through two buffers of its own from
its column's leaf root.

The clk_tx trees were built in one call, the FIFO's gated trees with the
port tree, and the port tree's registers (the reference bus's capture
registers) were clocked 210 ps before the FIFO entries that they feed: 1,544
entry inputs needed that much hold delay. Built first, the gated trees are
waited for by the port tree. The gated trees were still deep (173 to 243
ps), because each entry holds every carrier's bits, which the placer spreads
along the whole spine beside their histories (x = 9 to 405 um), while the
entries' gates stood by the write pointer in the west end. Run 16 moves each
gate to the median of its registers before the trees.

Results
-------

================================== =================== =================== ===================
figure                             trial (run 13)      run 15              run 16
================================== =================== =================== ===================
router markers, floorplan as built stopped (DRT-0073)  0                   0
overflow at global route           4                   5                   3
setup WNS / TNS, routed (ps)       -100.0 / -1,296     +7.6 / 0            +26.5 / 0
hold WNS, routed (ps)              -14.2               +12.4               +10.8
lane-gate spread, routed (ps)      9.7 to 24.8         4.5                 11.8
SRAM clock pins, slow (ps)         559.8 to 590.9      535.6 to 549.5      539.9 to 559.7
west end less mean, slow/fast (ps) +37 / -78           -6.7 / -0.7         -10.7 / -3.3
clk_tx insertion, slow/fast (ps)   220 / n/a           399.5 / 272.7       272.9 / 174.9
hold buffers                       7,311               6,005               4,324
top's cell area, routed (um2)      4,985 (74.4%)       4,873 (72.7%)       4,649 (69.4%)
================================== =================== =================== ===================

The trial's west-end row is from its first route and counts against the
columns' registers; the rest of its column is from its final route, on the
trial floorplan with the mended SRAM abstract and east channel. Arrivals
are the flow's own, on extracted parasitics, but for the clk_tx insertion
(the mean over its registers), which is sign-off's. The lane-gate spread is
``flow/top/trunk_report.tcl``'s. Run 16's spread is larger than run 15's
because the router took the west quarter's net 38 um up to M7 on its way
to the taps, which made lanes 0, 1, 4 and 5 about 10 ps later; the trunk's
layers held in both runs (at most 4.8 um of M4 in run 16).

At sign-off (``--only timing,layout``) every check of the two groups
passed in both runs but ``sdc``:

============ ======= ============================== ==============================
check        result  run 15                         run 16
============ ======= ============================== ==============================
slack        PASS    setup +16.8 ps (SS),           setup +23.9 ps (SS),
                     hold +10.6 ps (FF)             hold +9.9 ps (FF)
clocks       PASS    clk_core port registers at     at most 14.8 ps (SS),
                     most 6.2 ps from the mean      clk_tx 13.7 ps (FF),
                     (SS), clk_tx 20.0 ps (FF),     clock slew 40.1 ps
                     clock slew 28.8 ps
routing      PASS    0 violations, 489 mm of wire   0 violations, 476 mm
electrical   PASS
macros       PASS    with the build's SRAM abstract the same
power, ir    PASS    57.9 mW, 0.87% static drop     57.1 mW, 0.84%
sdc          FAIL    shift mode: ``ref_data``       the same, -0.2729 to
                     input delays of -0.3995 to     3.727 ns
                     3.6 ns against the mean at
                     SS (at most 0 and at least 4)
============ ======= ============================== ==============================

The limits are 45.5 ps for the clk_core port registers and 90.9 ps for
clk_tx's. Sign-off reads a mean clk_core insertion of 561.6 ps at SS in
run 15 and 577.4 ps in run 16, 14 and 20 ps over the flow's, and a clock
skew of 49.8 and 32.3 ps. Adding that difference to the flow's SRAM pins
gives about 564 ps in run 15 and 579 ps in run 16, 31 and 16 ps inside the
595 ps limit; these are estimates, since the flow and sign-off differ in
extraction and sign-off does not report the SRAM pins.

Hold at sign-off is 1.8 ps (run 15) and 0.9 ps (run 16) under the flow's,
where the trial lost 20 ps at
``scan_in[48]``. Each port budget counts from one register chosen at the
mean arrival, and the flow names one register for both corners. With the
west end 37 ps late at the slow corner and 78 ps early at the fast one, no
register stood at the mean at both, and the flow timed the fast corner's
inputs against a register away from its mean. With the tree balanced at
both corners the chosen registers now lie within 0.1 ps of the mean at
each corner for all three clocks, so the flow's hold margin of 15 ps
covers the difference and stays as it is.

Hold buffers
------------

Of run 15's 6,005 hold buffers (511 um2), traced from each chain's head to
the pins it feeds:

==================================== ======== ========
chains end at                        chains   buffers
==================================== ======== ========
reference bus capture registers      193      3,560
inverters and buffers into registers 706      1,167
other register data inputs           407      837
scan inputs                          192      231
SRAM inputs                          103      158
output ports and other gates         38       49
==================================== ======== ========

The reference bus is timed from the clk_tx pin, so its capture registers
need hold delay of the clk_tx insertion at the fast corner, which the plan
accepts. That insertion is the FIFO entries' gated trees, so it falls only
with them: run 16 cuts it by moving the gates, and the bus's chains fall
from 3,560 to 2,212 buffers. Of the chains in front of registers, 844
start at the top's own registers; their launch and capture branches were
not traced, and the 5% derates on the clock paths beyond the split, 8 ps
of uncertainty and the 15 ps margin are the likely cause. Scan hops need 231 buffers, the chain
order already following the branches. A further 6,669 buffers (601 um2)
come from the design repair on global routes, which buffers the nets into
and over the lanes for slew (3,264 nets in the first call, 3,487 in the
second); they are not hold buffers, and were not examined further.

Not run or not checked
----------------------

* Only ``--only timing,layout`` was run: no DRC or LVS decks, equivalence,
  gate-level simulation or scan shift simulation of the routed top.
* Power and drop leave out the lanes' own power (57.9 and 57.1 mW). The ``[power]``
  table names no source points: the drop was taken over the 50 bump pins
  on M9 that the floorplan writes, not over the three points a bump of
  ``power_sources.toml``.
* In run 16 the lane-gate spread (11.8 ps) is within the 30 ps limit but
  over the 10 ps aimed at, and the SRAM pins' margin to the insertion limit
  is an estimated 16 ps. The trunk's route to the west taps should be held
  to its plan, and the top's chains shortened by one buffer, before the
  next run.
* The ``sdc`` failure is the shift mode's reference bus budget, which the
  constraints will change; ``u_step``'s divider paths meet setup here
  (+16.8 and +23.9 ps at sign-off) but remain the constraints' and RTL's work.
* The trunk to the lane gates takes 265.8 to 270.3 ps against the plan's
  260 ps. The top's registers (mean 547.4 ps) stand about 40 ps after the
  lane flops (504.1 to 509.7 ps, counting the lane's own 173 ps); one chain
  buffer fewer would bring them together, which was not tried.
