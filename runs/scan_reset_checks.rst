Scan shift and reset checks
===========================

The first runs of the scan shift simulation and of the reset check in four
states (Tusker-PCC verification, Scan shift and Reset in four states), with
the checks of commit f38d317 and the RTL of commit 896d112, which that
commit leaves unchanged.

Netlists
--------

The lane's final netlist is the routed lane built from the RTL of commit
896d112, with 5,107 clk_core and 89 clk_ring scan flops. The top was built
for these runs alone, by ``make top-synth top-floorplan top-place top-scan
top-cts top-route top-finish`` on the committed floorplan and the routed
lane's views, 12 minutes on 4 threads. As the top route trial found, that
floorplan does not route clean: the detailed router stopped with 4,504
markers at the SRAM pins, and extraction refused the layout (RCX-0577), so
the route and finish steps failed after writing ``routed.odb`` and
``final.v``. Markers change no connection, so the netlist serves a shift
simulation, but no timing comes from this build.

============================ ===========================================
step                         figure
============================ ===========================================
synthesis                    18,906 cells, 6,279 registers
scan swap                    6,273 flops, 6 reset synchronizer flops left
scan stitch                  4,431 clk_core flops in 48 segments of 92
                             to 93, 92 clk_ring, clk_tx chains of 875
                             and 875
global route, repaired       setup WNS +5.5 ps, hold WNS -1.4 ps, 6 gcell
                             edges over capacity
detailed route               4,504 markers left, extraction refused
============================ ===========================================

Results
-------

================================ ====== ============================================================
run                              time   result
================================ ====== ============================================================
``scan-shift-lane``              3 s    49 chains pass: clk_core 106 to 107 flops, clk_ring 89,
                                        as recorded
``scan-shift-top``               12 s   51 chains pass: clk_core 940 to 949, clk_ring 804, clk_tx
                                        875 and 875, as recorded
``scan-shift-lane-bad``          3 s    chain 23 broken, the other 48 pass
``scan-shift-top-bad``           8 s    chain 29 broken, the other 50 pass
``reset-four-state``             1 s    no unknown signal in 20,627 samples of 209 signals, both
                                        release orders
``reset-four-state-bad``         2 s    41 and 40 signals unknown in the two broken copies
================================ ====== ============================================================

From the logs::

    chain 0 clk_core length 940 true, 516 bits intact, through lanes at 198 304 410 516 622 728 834 940
    chain 47 clk_core length 949 inverted, 507 bits intact, through lanes at 200 307 414 521 628 735 842 949
    chain 48 clk_ring length 804 true, 652 bits intact, through lanes at 181 270 359 448 537 626 715 804
    chain 49 clk_tx length 875 inverted, 581 bits intact
    scan record: clk_core 48 of 48 chains, 940 to 949 flops, recorded 940 to 949
    scan record: 51 chains, 0 faults

    break scan: scan input of \u_bcast.column_error_i[0][0]$_DFFE_PP_ left open
    chain 29 clk_core broken: no length up to 1200 carries every bit, nearest 0
    with 1456 of 1456 bits wrong, 256 of the last 256 outputs unknown

    reset check (ring_first): 20627 samples, 4311043 probes, 0 signals unknown
    unknown LANE_CLK_EN at 18.784 ns (reset held for its minimum)
    unknown lane 0 hist_rd_addr at 18.784 ns (reset held for its minimum)

A copy of the lane's netlist in which one flop's scan input was joined to
that of the flop before it, so that chain 18 skips a flop, passed the shift
itself, because the chain stays intact and its polarity follows its length,
and failed the record: chain 18 of 105 flops against 106 or 107, and 5,106
in all against 5,107. That copy was made by hand and is not a target. A copy of the testbench
that expects the lanes in the order 0 to 7 failed 49 chains on the ring
order (lane 4 repeats the bits after 940 cycles, behind lanes 7, 6 and 5).

Method
------

Verilator was tried first on the lane, with sequential models written for
it, because it does not read the kit's UDP tables. It needed 116 s to
build the netlist, against 3 s for the whole run in the four-state
simulator. The four-state simulator runs the kit's own models, with their
timing taken out, and starts every flop unknown, so that a cut chain shows
unknown values at its output.

Open
----

* The top's final netlist gives 38 trunk nets the names of the repeaters
  that drive them (``clk_local_0_0`` is a cell and a net). The simulator
  reads it with a warning, and a stricter reader refuses it.
* The lane's stitching logs only its totals, so each lane chain is held to
  106 or 107 flops and not to a recorded length of its own.
* No scan capture cycle, shift timing or netlist reset was simulated.
