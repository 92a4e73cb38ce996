Top level constraints and the step normalizer
=============================================

The sign-off of the routing trial (Top level clock trees and routing trial,
run 4) failed three timing checks that the constraints and the step
normalizer own: clocks on the clk_tx port registers, sdc on the shift mode's
reference bus, and slack on the normalizer's divider digits. The runs below
were made on the placed top (``make top-synth top-floorplan top-place``)
with the routed lane's views, since the routed top depends on floorplan
changes made elsewhere. No routed sign-off of these changes exists yet.

Reference bus
-------------

The clocks check found ``u_fifo.ref_data_q`` 221 ps ahead of the mean clk_tx
arrival at SS (194 of 197 port registers), against the 91 ps (5% of 1,818 ps)
that it allows. The bus budget counts from the clk_tx pin, as the locked
limit says (``against = "pin"``), so the capture registers are clocked early
on a short branch on purpose: their insertion has to be matched by hold
delay on all 193 inputs at the fast corner. Timing the bus against the mean
would contradict the locked limit, and capturing it in registers at the
mean would add about 220 ps of hold delay to each input. The registers are
therefore listed under ``[[timing.offset]]``, which is meant for registers
clocked apart for pin timing, with the reason in the configuration and in
the specification (Clocks, resets and modes). No limit changes.

The entry was withdrawn again once the routed top of run 16
(top_route_2) built the FIFO's gated trees before the port trees: the
capture registers then sat 13.7 ps from the mean, within the clocks
check's window, and the bus's hold at the fast corner is met by delay cells
on its inputs. Clocking them early would save most of those cells and stays
open as an option.

The shift mode's budgets have no pin entry, so every port, the reference
bus included, counts from the mean arrival. The shift constraints timed
``ref_*`` from the clk_tx pin, which the sdc check read as -0.442 to
3.558 ns against the mean. They now use the mean arrival with 0 and 4 ns,
like the other shift ports.

Step normalizer
---------------

The worst routed paths were the radix-4 digits, where each stage subtracted
1, 2 and 3 times the divisor from the whole 27-bit shifted remainder in one
cycle. Each stage now subtracts only the upper 17 bits of its own trial
remainders, using the low borrows left by the stage before, and forms the
lower 10 bits of the next digit's three trials for each of the four
remainders it may choose. A register stage was also put between the lane
search and the divisor addition (run 9 had found that path 152 ps short).
The quotient is unchanged, so the specification, the model and the cases
are unchanged. The step arrives 2 cycles later, at 17 to 24 cycles after
the power at the lane's port, still ahead of each gradient for lane 0 and
well inside 24 lane periods.

A unit bench (not committed) compared about 4,700 random steps a seed, over
seven seeds, with floor(mu * 2^16 / (P + delta)) including the saturated
and zero cases: no difference.

=============================== ============ ============== ============
figure                          before       carry-select   staggered
                                (run 12)     sections       (not kept)
=============================== ============ ============== ============
flops, synthesis                6,279        6,347          6,618
FLOW-040 spare (ps)             133          138            124
worst u_step path, synthesis    720          774            742
(ps, no wires)
same, every cell SLVT (ps)      612          604            619
placeable area (um2)            6,696        6,733          7,012
placed setup WNS (ps)           +15.3        +13.4          +22.4
placed hold WNS, ideal (ps)     -6.5         +3.4           -4.4
placed cell area (um2)          3,740        3,736          3,881
=============================== ============ ============== ============

The middle column is a first attempt that cut each 27-bit trial subtraction
into three carry-select sections within one cycle. Synthesis builds every
arithmetic path just to its aim of 85% of the period and then uses the
spare for slower cells, so neither change shortens the synthesized or
placed u_step paths, and with every cell in SLVT the three forms are within
15 ps of each other. The staggered form halves the carry that a cycle must
resolve, but this only pays once the flow asks for more than the aim, or
after routing, where the digits lost about 100 ps. It costs 339 flops and
the west end grows from 43.7 to 52.9 um in height to keep 52%.

On the staggered RTL, ``signoff run signoff/tusker_pcc.toml --only
lock,design,bench`` passed (17 of 17 items, every run BENCH PASS), the three
four-state runs of ``make bench-four-state`` passed, and ``--only mutants
-j 8`` caught 26 of 30 mutants (86.7%, bar 85%) and 15 of 20 in control
logic (75.0%, bar 70%). One of the draws fell in the normalizer's digit
choice and was caught by the workload run. The survivors lie in the ring
engine and core, the broadcast error register, the lanes' ring reset
stage, the column-open mask, the lane gate's close count, the lane's
timing, NLMS and IM3 logic, none in the normalizer.

Neither form is kept. With no gain measured at synthesis or placement, the
staggered form's 339 flops and 9 um of west-end height buy nothing yet, so
the RTL keeps the single-cycle digits, and the routed top decides whether
they need more. The routed tops of runs 15 to 19 met setup on these digits
(+28.4 ps at sign-off in run 19), so the staggered RTL was not kept in the
repository; the table of runs names the trial commit (run 14) only as a
label.

Exceptions
----------

Every exception in the four constraint files has a comment. None is a
multicycle path, and every false path is a hold-only false path between
unrelated clocks or from an asynchronous reset pin, each with its
``set_max_delay -ignore_clock_latency`` bound. No exception lies inside one
clock, so none needs a proof or an assertion.

Not run
-------

The clocks check with the offset entry, and the shift mode's sdc check at
sign-off, need a routed top and were not run. The FIFO's capture registers
are named by pattern (``u_fifo.ref_data_q*``, ``u_fifo.ref_valid_q*``); that
the pattern matches them in the routed netlist is not yet seen.
