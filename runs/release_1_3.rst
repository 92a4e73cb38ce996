Release 1.3: spare cells and a metal-programmable revision byte
================================================================

Release 1.3 lays out both levels again from the 1.2 function with spare
cell groups designed in (Tusker-PCC specification, Spare cells), and takes
the ID register's revision byte from a tie pair per bit. The lane's RTL is
unchanged. The top's RTL changed only for the revision byte (commit
``d12283a``).

Expected figures
----------------

The figures below were written before the first full run of release 1.3,
from release 1.2's one-piece run (build of commit ``3419194``), the spare
plan and the cells' Liberty views. The goals of the release are held in the
top's sign-off configuration where sign-off measures the figure (the
cell area and the power at full load), and in the project's own scripts
otherwise: the spare check holds count, mix, reach and clusters, ``make
idle-ratio`` the top's own idle power and the standard cells' full-load
power, and ``make hold-padding`` the bus's hold buffers.

===================================== =============== ================= =================================
figure                                release 1.2     goal of 1.3       expected
===================================== =============== ================= =================================
spare groups, lane                    none            as planned        13 groups (221 cells, 28.1 um2),
                                                                        as many as 58% allows
spare groups, top                     none            as planned        28 to 32 groups (about 64 um2)
reach, top                            none            30 um             met
reach, lane                           none            25 um             not met within the budget: about
                                                                        30 um, reported as a shortfall
clusters, both levels                 none            as planned        met
utilization at the start, lane        57.7%           58%               58.0% with the spares
utilization at the start, top         52% (51.9%)     52%               52.0% with the spares, own cells
                                                                        about 51%
setup, lane (sign-off, SS)            +26.2 ps        met               +15 to +35 ps
hold, lane (sign-off, FF)             +10.0 ps        met               +8 to +13 ps
setup, top (sign-off, SS)             +45.0 ps        met               +20 to +50 ps
hold, top (sign-off, FF)              +13.1 ps        met               +8 to +15 ps
flat timing                           +19.5 / +13.7   no negative slack +10 to +30 ps setup, +8 to +15 ps
                                      ps                                hold
clk_core insertion, flat, SS          544.5 ps        at most 595 ps    540 to 560 ps
clk_core skew, flat, SS               88.2 ps         at most 100 ps    75 to 95 ps
lane-gate arrival spread              7.5 ps          within 30 ps      under 10 ps
idle-to-full ratio                    3.72%           at most 15%       3.6 to 3.9%
top's own idle power (TT)             6.058 mW        at most 8.0 mW    6.0 to 6.5 mW
standard cells, full load (TT)        185.385 mW      at most 187.239   184.5 to 186.5 mW
                                                      mW (+1%)
reference bus hold padding            453 cells       at most 557       400 to 550 cells
top's own cell area (sign-off)        4,315.5 um2     at most 4,540.97  4,380 to 4,420 um2: about 65 um2
                                                      um2               of spares and 0.7 um2 of tie pairs
power at full load (sign-off)         205.589 mW      at most 207.645   204 to 207 mW
spares' leakage, TT                   none            reported          about 0.9 nW a group: some 12 nW
                                                                        at the top and 12 nW a lane
===================================== =============== ================= =================================

The spares' leakage is taken from the TT Liberty views averaged over their
states, 937.9 pW a group (12.9 nW at SS); a tied spare sits in one state,
so the run's figure can differ by some tens of percent, which leaves it
negligible beside every power figure. The power figures through the SRAM
rest on its typical-only view and are estimates.
