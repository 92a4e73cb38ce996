ECO of release 1.1 on the 1.0 routed top
========================================

Release 1.1 adds the receive-overload flag to the top level as an ECO on
the routed top of release 1.0 (run 22). ``make eco-synth`` synthesizes the
patched RTL with the top's own script and constraints, ``make eco-top``
runs ``flow/eco/cones.py`` and ``flow/eco/eco.tcl`` on ``build/top``, and
``make eco-gds`` and ``make eco-views`` write the rest. The 1.0 database was
rebuilt by ``scripts/stages.py`` just before and is byte-identical to
release 1.0's (DEF and GDS). The ECO ran with the scripts of commit
``67d2f24`` in 1 min 24 s on four threads.

Expected figures
----------------

These were written before the ECO was run on ``build/top``, from the cone
comparison of the 1.0 synthesized top, the synthesized top of the patched
RTL and the routed top's netlist. They were revised once, after the
development runs on a copy of the release, as the last paragraph of this
section says.

The comparison found five changed next-state functions, and nothing else:

===================================== =========================================
register                              change
===================================== =========================================
``u_bcast.west_error_valid``          error valid masked by the overload decode
``u_ring.rx_overload``                new sticky flag
``u_ring.u_core.ack_rdata[0]``        ID bit 0 (0x...01 to 0x...02)
``u_ring.u_core.ack_rdata[1]``        ID bit 1
``u_ring.u_core.ack_rdata[3]``        TOP_STATUS bit 3
===================================== =========================================

================= =========== ==============================================================
figure            expected    derivation
================= =========== ==============================================================
cells added       35          34 gates and one flop of the new cones (289 sites)
cells removed     14 to 21    released cone gates left without loads: 14, and 7 repeaters
                              of the lane state to the ring node that die only if no new
                              gate reuses them
cells moved       0
cells resized     0
nets rerouted     120 to 140  35 new nets, about 60 layout nets that gain a load, about 17
                              that lose one, one clk_core leaf net, and the neighbours that
                              the router moves aside
================= =========== ==============================================================

Fill is not counted by sign-off: about 155 fillers were expected to give
way under the new cells and about 100 to be placed again in the gaps.

The first version expected 21 removed gates. The development runs showed
that tying a new gate to the root net of a far signal put a 336 um wire on
a lane gate's flop (setup -243.7 ps at SS), and that choosing the nearest
buffered copy after the dead sweep left two pins of ``eco1_gate_34`` at
0.416 ns of slew against 0.32. The script now chooses the nearest copy
before the sweep, which keeps the 7 repeaters, so 14 gates were expected.

The new flop is the plain flop of the synthesis (DFFHQNx1) and stays out
of the scan chains, so that every chain and its recorded length stay as
released. Its state is read through TOP_STATUS, and a flag that only
records clipping needs no scan access. It is listed with its reason in
the verification notes.

Result
------

============================ ============ ============ ====================
figure                       expected     ECO script   sign-off (frozen)
============================ ============ ============ ====================
cells added                  35           35           35
cells removed                14 to 21     14           14
cells moved                  0            0            0
cells resized                0            0            0
nets rerouted                120 to 140   117          134
fillers removed / placed     155 / 100    156 / 86     not counted
router violations            0            0            n/a
============================ ============ ============ ====================

The script counts a net as rerouted when its wire length changed, and
sign-off counts every net whose wires changed, so sign-off's figure is
higher. The new flop joins ``clknet_leaf_28_clk_local_west_3_net``, the
nearest ungated clk_core leaf with room (31 sinks before, the fullest leaf
has 34), whose buffer is 2.8 um away. The rest of the tree is unchanged,
which the frozen check confirms with the clock tree kept. Each new cell
took the nearest run of abutting fillers to the mean place of the pins it
shares nets with, and every released cell was locked around the detailed
placement. ``detailed_route`` routed the 78 nets whose wires were removed
with no violation in 6 s.

From the script's report::

    eco endpoint: changed u_bcast.west_error_valid$_SDFFE_PP0P_/D
    eco endpoint: new u_ring.rx_overload$_SDFFE_PP0P_/D
    eco dead gate: _33796_ AO32x1_ASAP7_75t_R
    eco clock: u_ring.rx_overload$_SDFFE_PP0P_ on clknet_leaf_28_clk_local_west_3_net (buffer clkbuf_leaf_28_clk_local_west_3_net, 31 sinks before, 2.8 um away; fullest leaf 34)
    eco finish: 0 DRC markers, 0 antenna nets, 0 supply pins open, 0 grids broken
    eco figures: 121 cells added, 170 removed (14 logic, 156 fill), 0 moved, 0 resized, 117 nets rerouted
    eco path slow: u_ring.u_core.ack_rdata\[3\]$_DFFE_PP_/D setup 60.8 ps, hold 113.3 ps

Timing of the ECO, with release 1.0 in brackets:

========================== ===================== =====================
reading                    setup                 hold
========================== ===================== =====================
flow, slow corner          +30.3 ps (+29.4)      +33.4 ps
flow, fast corner          +221.7 ps             +13.6 ps (+13.6)
sign-off, func SS          +37.6 ps (+37.5)
sign-off, func FF                                +11.5 ps (+11.5)
flat timing, both levels   +19.6 ps SS (+19.6)   +13.6 ps FF (+13.6)
========================== ===================== =====================

The worst new path ends at ``ack_rdata[3]`` with +60.8 ps at SS, so no
repair was needed and the script has no repair step. The sign-off figures
are from ``signoff run --only frozen,equiv,structure,placement,routing``
and ``--only timing`` on the ECO's output, and the flat figures from
``make flat-timing`` in the patched copy.

Path lines read again
---------------------

The script's ``eco path`` lines took the first path that
``find_timing_paths -to`` returned for each pin. Unsorted, that command
returns the worst path of each path group in turn, and the path delay group
comes before the clocks. A register that ``rst_core_n`` reaches as well as
a clk_core register (the reset's ``set_max_delay -ignore_clock_latency``
puts its paths in the path delay group) therefore gave the reset's path.
The script now sorts each pin's paths by slack.

The lines were read again, sorted, on the ECO database of a rebuild of
release 1.1, whose ECO report has the same lines as the one quoted above.
The setup figures of two pins, which the report printed but this record
does not quote, were too high:

===================================== ======== ============ ===========
pin                                   corner   ECO script   worst path
===================================== ======== ============ ===========
``u_bcast.west_error_valid`` D        SS       +330.6 ps    +264.3 ps
``u_bcast.west_error_valid`` D        FF       +553.4 ps    +508.2 ps
``u_ring.rx_overload`` D              SS       +358.2 ps    +296.1 ps
``u_ring.rx_overload`` D              FF       +575.8 ps    +535.3 ps
===================================== ======== ============ ===========

Every hold figure, the lines of the three ``ack_rdata`` pins, the final WNS
lines and the +60.8 ps of the worst new path are unchanged, so no figure of
the table above and no decision of the run is affected. Release 1.1 stays as
built.

Not checked in this run: the ECO script's own failure exits were not shown
to fail on a bad input. The cone comparison was seen to fail, with exit 1,
when given the 1.0 netlist as both inputs.
