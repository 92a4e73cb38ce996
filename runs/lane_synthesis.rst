Lane and top synthesis
======================

Both levels are synthesized at the slow corner against their functional
constraints, with the LVT, RVT and SLVT libraries mixed. The lane is built
as its own top and the top reads ``pcc_lane`` as a black box and the
history SRAM as a macro.

Threshold mix
-------------

With the default price on leaky cells, a stand-in lane of 20,200 cells came
out with 38.8% SLVT, above the 32% limit, and the netlist check failed on
it. Counting the leakier twin of a cell 10% larger brought the same design
to 24.0% at the same slack estimate. On the real lane this setting gives
6% to 7% SLVT after synthesis and 11.7% after placement and timing repair,
so the limit holds with room for the later repairs. A price of 6% (run 4) raised SLVT to 9% without a gain in
placed slack, and was not kept.

============================= ======= ======= ====== =================
netlist                       LVT     RVT     SLVT   note
============================= ======= ======= ====== =================
stand-in, default price       33.7%   27.5%   38.8%  check fails
stand-in, price 10%           46.6%   29.4%   24.0%
lane, price 10%, medium       33.4%   60.6%   5.9%   run 3
lane, price 6%, medium        25.8%   65.0%   9.2%   run 4
lane, price 10%, high         24.9%   68.1%   7.0%   run 5
lane placed, run 5            32.0%   56.2%   11.7%  with tap cells
============================= ======= ======= ====== =================

Effort
------

High effort took 27 s against 8 s and gave 37,115 cells instead of 40,107
(7.5% fewer) and 5,321 um2 of cells instead of 5,533, with the same
registers. Placed slack was +11.8 ps against +18.7 ps, within the spread of
one placement. High effort is kept, because the lane is over its planned
size and the run time is small.

Cell counts and TAPS
--------------------

The lane was synthesized at every accepted tap count, at high effort. The
count grows by about 3,960 cells and 505 flops a tap, from about 14,500
cells without taps (a straight-line fit of the five points).

====== ======== ======= ============ ==========================
TAPS   cells    flops   area (um2)   placed instances (est.)
====== ======== ======= ============ ==========================
4      30,972   4,762   4,410        34,000
5      34,602   5,195   4,909        38,000
6      37,115   5,628   5,321        40,721 (placed, run 5)
7      41,231   6,061   5,857        45,200
8      47,471   6,780   6,735        52,100
====== ======== ======= ============ ==========================

Placement adds 9.7% to the synthesized count at ``TAPS`` = 6 (1,412 tap
and end cells, 330 port buffers and the repair buffers), and the estimates
above use that ratio. A lane of 28,000 placed instances would need about
25,500 synthesized cells, which is ``TAPS`` = 2.8 on this RTL. Within the
accepted range, ``TAPS`` = 4 comes nearest, at about 34,000 instances (21%
over the plan) and a die of about 99.5 x 86.4 um. At ``TAPS`` = 6 the lane
is 45% over the plan, and the die is 109.3 x 95.0 um instead of 89 x 77 um.

On the RTL read at 06:13 UTC (run 6) the lane has 37,503 cells and 5,632
flops at ``TAPS`` = 6, within 1% of these figures.

``TAPS`` is therefore set to 4 in the RTL. With the long paths of run 6
split (commit ``720ec17``), the lane synthesizes to 31,946 cells and 5,196
flops and places at 33,653 instances (run 8), 20% over the plan's 28,000.
The reference model converges to 28.5 dB on the workload at four taps,
against 28.8 dB at six.

Most of the registers are in the update engine (2,548 of 5,628 at
``TAPS`` = 6), then the FIR (977), the window (737) and the IM3 basis
(589).

Top
---

The top without its lanes has 18,673 cells (6,279 registers, 16 clock
gates, eight SRAMs and eight lane instances), 17% over its estimate of
16,000, and meets the clock by the synthesis estimate. Its SLVT share is
5%. Aiming at 85% of the period (top_placement_2) it has 18,906 cells.
