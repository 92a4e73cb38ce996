Idle power ratio, first measurement
===================================

The idle-to-full ratio of standard-cell power was measured with ``make
idle-ratio`` (method in the verification notes, Idle power ratio) at
commit ``b3a036e``, on the RTL of commit ``896d112``. The lane is the
routed lane (``build/lane``: ``final.v`` and ``final.spef``, 0 router
markers, setup WNS +19.6 ps at SS). The top is a development layout built
in the same tree with ``make top-synth top-floorplan top-place top-scan
top-cts top-route top-finish`` on the present floorplan, which the
routing trial found faulty. It holds 4,464 router markers, 41 open or
dead-ended wires and one short (net ``_07310_``), so its finishing step
refused to extract it. Its parasitics come from ``make
top-power-spef``, which extracts with the faults allowed. The figures
will move once the top is routed clean, and must be taken again on the
final top.

Results
-------

Typical corner (TT, 0.7 V, 25 C), functional constraints, propagated
clocks, 312,392 cells with a Liberty view besides the SRAMs.

==================================== ============= ============== =========
figure, mW                           idle (seed 2) workload       unit
                                                   (seed 1)
==================================== ============= ============== =========
window                               6,976         17,920         cycles
top level, own cells                 14.369        20.260
eight lanes                          0.802         368.868
standard cells, both levels          15.172        389.128
one lane's clock tree                0.022         3.093
one lane's registers                 0.025         11.968
eight SRAMs (typical view, estimate) 24.706        25.239
==================================== ============= ============== =========

The ratio is 15.172 over 389.128 mW, 3.90% against the limit of 15%, so it
passes on this layout::

    idle-ratio: idle 15.172 mW over full 389.128 mW = 3.90% (limit 15%): PASS

All 49,178 registers, clock gates, SRAM outputs and data inputs matched
an RTL bit by name in both runs, 13.9% of the 352,859 nets. Every
annotation was unchanged after propagation. The lane clocks at the lane
flops toggle 0 times in the idle window and 2.2003 times per ns in the
workload window, so the closed gates stop each lane's tree and flops.

What is left in idle
--------------------

A lane with its gate closed draws 0.100 mW. This is its leakage and its
ring node, whose clk_ring tree and registers are not behind the lane gate.
The top's own 14.4 mW is most of the idle figure. Its registers take 6.8
mW and its clock trees 3.9 mW, almost as at full load, because only the
FIFO entries and the lane gates stop a clock at the top. The step
normalizer, the summer and the history packers hold their data through
enables, so their registers stay clocked:

================ ============= =============
top registers    idle, mW      workload, mW
================ ============= =============
``u_step``       1.505         1.520
``u_fifo``       1.032         1.031
``u_summer``     1.028         1.419
``u_hist_*``     1.914         2.097
``u_bcast``      0.408         0.439
others           0.917         0.916
================ ============= =============

The SRAMs draw about 24.7 mW in idle by their Liberty view, because their
clock pins are not gated. They are not counted in the ratio. Sign-off
counts each SRAM at 2 mW.

Checks seen to fail
-------------------

``make idle-ratio-bad`` takes the idle activity one level too high in the
simulation's hierarchy. Only the 283 data inputs then match, and the check
fails as it must::

    idle-ratio: FAIL build/power/misnamed.power: only 0.6% of registers, gates,
    SRAM outputs and inputs matched an RTL name (at least 95.0%)

With the top's own extraction missing, ``make idle-ratio`` stops at once
with ``idle-ratio: FAIL build/top/final.spef is missing``.

Run time and what was not done
------------------------------

The traced bench took 15 minutes to build with Verilator (one generated
file of 16 MB dominates the compile). The make target now builds it with
the simulator's Verilator interface in a few seconds, which gave the same
idle activity file, byte for byte. The two simulations and the two power runs then take about two
minutes on four threads.

Not done: the figures on the final top, the ratio at a hot corner where
leakage weighs more, and a comparison with sign-off's own power check,
which simulates the final netlist and counts each lane by its own run.
The activity of nets between registers is propagated by the timer, which
assumes independent inputs and counts no glitches, so the workload figure
leaves out the glitch power of the lanes' multipliers, which can only
lower the ratio.
