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

The SRAM figures rest on the SRAM's typical-only Liberty view and are
estimates.
