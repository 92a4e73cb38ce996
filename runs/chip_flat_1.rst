Flat timing and chip figures on a development top
=================================================

The scripts of Closure figures (commit ``1f2b535``) were run with
``make chip-checks`` and ``make chip-checks-bad`` on the routed lane and on
a development top layout. The figures below show what the scripts report.
They are not the top's figures, because the top layout is not one that the
committed flow finishes.

Layouts
-------

The lane is the routed lane of the build folder (``make lane-finish`` and
``make lane-views``), with 34,598 cells that have a timing view.

The top was built from commit ``896d112`` with ``make top-synth
top-floorplan top-place top-scan top-cts top-route`` on 4 threads, on the
floorplan as committed. As the top-level routing trial found, the SRAM pins
and the east edge do not route on that floorplan. The router ended with
4,504 violations, and the extraction in the route step refused the layout
because of one short (net ``_07310_``). The finish step was then run from a
scratch copy in the build folder that differs from the committed one only
in that the extraction keeps its result despite such faults. It wrote
``final.v``, ``final.def`` and ``final.spef`` with 4,464 DRC markers. Every
top figure below is from this development layout, and paths through the
SRAMs rest on its typical-only view, so they are estimates.

Timing
------

Each session took about 30 s on 4 threads, and the whole of ``make
chip-checks`` 2.5 to 3 minutes. Every driver with loads had parasitics. The 1,084
drivers without them drive nothing (spare FAx1 outputs and SRAM bits 120
to 127).

========== ========= ========= ========= ========= ============ ============ ============ ============
corner,    setup     setup     hold      hold      setup into   setup out    hold into    hold out of
mode       WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)  lanes (ps)   of lanes     lanes        lanes
========== ========= ========= ========= ========= ============ ============ ============ ============
SS func    -55.5     -723.2    -27.4     -85.9     +2.6         +23.6        +175.3       +43.6
SS shift   +5,084.5  0         -27.4     -85.9     +8,740.2     +5,396.2     +175.3       +43.6
FF func    +230.2    0         +6.4      0         +473.2       +237.7       +74.1        +24.5
FF shift   +5,537.6  0         +6.4      0         +9,359.7     +5,681.3     +74.1        +24.5
========== ========= ========= ========= ========= ============ ============ ============ ============

The setup misses at SS are the step normalizer's divider digits, as in the
top's own routed timing. The closest path across a lane boundary is the
lane's active bit into lane 0, at +2.6 ps::

    flat SS func: setup into the lanes +2.6 ps, u_bcast.lane_active[0]$_SDFFE_PP0P_/QN to u_lane_0/active_in$_SDFF_PP0_/D

The hold misses at SS are four scan inputs of the top, in both modes. The
top's own timing in its finish step passes them (+34.6 ps at SS), because there the port
budgets count from the mean clock arrival over the top's registers
(559.1 ps). Flat, the mean is taken over the registers of both levels, of
which the lanes hold nine in ten, and the reference register's early
arrival falls to 481.3 ps, while the top's capturing registers stay late::

    Startpoint: scan_in[0] (input port clocked by clk_core)
    Endpoint: u_hist_0.refill_count[2]$_SDFFE_PP0P_
                          481.3  481.3   clock network delay (propagated)
                          560.4  560.4   clock network delay (propagated)
                                 -27.4   slack (VIOLATED)

============================== ================= ==================
figure                         top's finish (ps) flat (ps)
============================== ================= ==================
setup WNS, SS func             -55.5             -55.5
hold WNS, SS func              +34.6             -27.4
hold WNS, FF func              +13.1             +6.4
============================== ================= ==================

Clock
-----

At SS in functional mode, over 45,305 clk_core sinks (the rising-edge
registers of both levels and the eight SRAM clock pins), with the late,
derated arrivals::

    clock: insertion 627.1 ps, at u_step.g_digit[4].triple_q[9]$_DFF_P_/CLK, 45305 sinks, limit 595 ps: FAIL
    clock: skew 90.3 ps, latest less earliest, 536.8 ps at u_lane_3/u_loop.early[15]$_SDFFE_PP0P_/CLK, limit 100 ps: PASS
    clock: lane gates 291.2, 293.5, 285.7, 285.8, 291.2, 293.5, 285.7, 285.9 ps
    clock: lane gate spread 7.8 ps, 285.7 to 293.5 ps, limit 30 ps: PASS

The latest sinks are the step normalizer's divider registers in the west
end, at 627.1 ps, where the latest lane flop has 563.7 ps. Of the sinks,
40,856 are in the lanes and 4,449 at the top.

Vt and layout
-------------

::

    vt: lane (each of 8) 3549 SLVT of 34598 cells, 10.3%, limit 32%: PASS
    vt: top's own 5564 SLVT of 35608 cells, 15.6%, limit 32%: PASS
    vt: chip 33956 SLVT of 312392 cells, 10.9%, limit 32%: PASS
    layout: lane utilization 61.0%, 35721 cells of 5258 um2 over 8622 um2 of the core (58% at the start, not judged)
    layout: top utilization 76.0%, 37062 cells of 5092 um2 over 6696 um2 of the unblocked regions (52% at the start, not judged)
    layout: 24 channels, widest 4.320 um (u_lane_6 to u_lane_7), limit 12 um: PASS

The 24 channels are six between lanes (4.320 um), eight between a lane and
its SRAM (2.156 um), eight between a lane and the north or south edge
(0.024 um) and two on the east edge, where lanes 3 and 7 stand on the edge
(0.000 um) on this floorplan.

Cases that must fail
--------------------

``make chip-checks-bad`` passed in 50 s: each script failed on its broken
input with the expected line. The clock case first added source latency
to clk_core, which only repeated the insertion miss of the layout itself,
so it now loads lane 3's gated clock and looks for lane 3 in the failing
lines (insertion 1,231.2 ps, skew 693.1 ps).

Not done
--------

* The top layout has router violations and an extraction over a short, so
  no figure here stands for the top. The checks are to be run again on the
  top once its floorplan routes.
* The skew between launching and capturing registers is written to
  ``path_skew.txt`` and not judged. It is dominated by the lane gates'
  enable paths, whose gate is clocked about 240 ps before the launching
  flop by design.
* No whole sign-off was run, and the flat figures were not compared with
  sign-off's own.
