Hand-off constraints and views
==============================

The hand-off views of both levels were built with ``make handoff`` from the
signed-off layouts of signoff_2 (the lane of run 11, the top of run 19),
and their port timing was compared with sign-off's. Sign-off's figures
come from ``signoff run signoff/LEVEL.toml --only timing -j 1 --out
build/so-LEVEL`` at each level, on the same layouts, which gave SIGNOFF
PARTIAL with every timing check passed:

======== ================= ================ ==================================
level    setup, SS func    hold, FF func    clk_core mean arrival, SS and FF
======== ================= ================ ==================================
lane     +26.2 ps          +10.0 ps         172.0 ps, 111.1 ps
top      +28.4 ps          +1.6 ps          491.1 ps, 304.6 ps
======== ================= ================ ==================================

Arrival as numbers
------------------

The committed constraints source sign-off's helper for the mean clock
arrival at the port registers, which an integrator's timer does not have.
The helper names the register nearest the mean as a reference pin, and a
path report shows how the timer uses it: a referenced input delay starts at
that register's late arrival for ``-max`` and its early arrival for
``-min``, and an output delay the same, with no reconvergence credit::

    1.8573  186.0502 ^ u_fir.low_a[1][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  520.0000  706.0502 ^ input external delay
  ...
    1.8573 1095.0502 ^ u_fir.low_a[1][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 -430.0000  638.0502   output external delay

``flow/handoff/write_sdc.py`` therefore writes each level's SDC for each
mode and corner with these two arrivals as numbers, added to the budgets
of the committed constraints, and keeps every other line with its comment.
The arrivals are read by ``flow/handoff/arrival.tcl``, which runs the
committed constraints with the helper on the routed layout.

Two attempts gave other numbers than sign-off's before the third matched:

============================== ================================ ================================
session                        lane clk_core, SS                top clk_core and clk_ring, SS
============================== ================================ ================================
flow's own parasitics,         mean 172.744, late 188.885 at    not run
netlist in OpenSTA             ``u_nlms...base[2]``
parasitics with the kit's via  mean 171.985, late 186.050 at    491.086 and 182.036 means, other
resistances, netlist in        ``u_fir.low_a[1][6]``            reference registers
OpenSTA
the same parasitics, routed    as above                         491.086 and 184.808, the
DEF in OpenROAD                                                 registers of sign-off
sign-off                       171.985 at ``u_fir.low_a[1][6]`` 491.086 and 184.808
============================== ================================ ================================

The flow's extraction runs in the layout tool, which guesses the metal
resistances from the layer sizes (LPN-0085 in the tool notes). Sign-off
extracts with the kit's rules and with the via resistances of the
platform's RC settings, which the technology LEF lacks. The hand-off SPEF
is therefore extracted again from the routed DEF in OpenROAD with those
via resistances (``flow/handoff/extract.tcl``), and equals sign-off's
extraction at both levels but for its header. At the top,
the lanes' and SRAMs' clock pins count as registers in a session that
holds only the netlist, which moves the mean. On the routed DEF they are
known as macros and left out, as in sign-off.

In the shift mode a fourth cause showed. Sign-off times the kit's
sequential libraries with the clock gates' CLK to GCLK delay arcs made
unconditional. Their condition, ``(ENA) + (!ENA * SE)``, is true once
``scan_en`` is held at 1, and the timer then drops the gates' other clock
arcs. With the kit's files as they are, the first top checks of the shift
mode failed at every clk_tx port end, by up to 3.5 ps at SS, and found no
path to the 50 scan outputs that leave the lanes:

============================ ==================== ===================
top, shift SS                kit's libraries      as sign-off times
============================ ==================== ===================
clk_tx mean arrival          275.373 ps           276.367 ps
worst port-end difference    +3.530 ps (setup)    +0.001 ps
ends over 1 ps or unmatched  490 of 839           0 of 839
============================ ==================== ===================

``flow/handoff/clock_gate_libs.py`` now writes copies of the kit's
sequential files with that condition left out of the delay arcs only, into
the work folder, and every hand-off session reads them. The copies equal
the files that sign-off timed, byte for byte.

Port slacks
-----------

``make handoff-check`` reads each hand-off SDC in a plain OpenSTA session
with the hand-off netlist, SPEF and Liberty (the kit's cells at the corner
and, at the top, the lane's view), finds every endpoint of a path from an
input or to an output, and compares its worst slack with sign-off's at
every endpoint whose worst path in sign-off starts or ends at a port. An
endpoint over 1 ps apart, or missing on either side, fails.

========== ===== ====== ========== ========== ========= ========== ======
level      mode  corner setup ends worst (ps) hold ends worst (ps) result
========== ===== ====== ========== ========== ========= ========== ======
pcc_lane   func  SS     370        +0.001     370       -0.001     pass
pcc_lane   func  FF     370        +0.001     370       -0.001     pass
pcc_lane   shift SS     370        -0.001     370       -0.001     pass
pcc_lane   shift FF     370        -0.001     370       -0.001     pass
tusker_pcc func  SS     437        -0.001     406       +0.001     pass
tusker_pcc func  FF     437        +0.001     416       -0.001     pass
tusker_pcc shift SS     433        +0.001     406       -0.001     pass
tusker_pcc shift FF     434        -0.001     416       -0.001     pass
========== ===== ====== ========== ========== ========= ========== ======

Every end agrees within 0.001 ps, the rounding of the reports. Each
session took 2 to 4 minutes on one thread.

``make handoff-check-bad`` adds 5 ps to the clk_core late arrival in the
lane's functional SDC at SS and passes only if the comparison fails:

::

    handoff-check pcc_lane-func-SS: max active_in$_SDFF_PP0_/D sign-off +175.104 ps, hand-off +170.104 ps
    handoff-check pcc_lane-func-SS: setup 370 port ends, worst difference +5.000 ps at replica_i[15]
    handoff-check pcc_lane-func-SS: hold 370 port ends, worst difference -0.001 ps at error_i_in[2]$_DFF_P_/D
    handoff-check pcc_lane-func-SS: FAIL 348 ends over 1 ps or unmatched, of 740

A first pass of the lane's checks ran while a script that they read was
being renamed. Each stopped at the missing file, and the target failed, as
a check that cannot run must.

Top Liberty against flat timing
-------------------------------

``make handoff-liberty`` times both routed levels flat in the functional
mode (``flow/chip/flat.tcl``, with the flow's parasitics) and sets a few
port arcs and the clock insertion of ``tusker_pcc_SS.lib`` and
``tusker_pcc_FF.lib``, looked up at the flat session's slews and the 4 fF
load, beside the same figures derived from the flat timing.

==================================== ========================== ==========================
figure of ``tusker_pcc``             SS: Liberty, flat,         FF: Liberty, flat,
                                     difference (ps)            difference (ps)
==================================== ========================== ==========================
setup ``rx_i[0]`` rise               -243.4, -241.7, -1.7       -152.7, -152.2, -0.4
hold ``rx_i[0]`` fall                331.4, 333.6, -2.2         209.0, 210.1, -1.1
hold ``rx_valid`` fall               337.8, 341.6, -3.9         211.4, 213.4, -1.9
setup ``ref_data[0]`` rise           513.1, 545.3, -32.1        197.3, 209.8, -12.5
hold ``ref_data[0]`` rise            -384.7, -407.2, +22.5      -128.6, -137.6, +9.0
setup ``ring_in_data[0]`` fall       426.0, 424.3, +1.7         172.7, 171.7, +1.0
hold ``ring_in_data[0]`` fall        74.1, 78.2, -4.1           76.5, 78.6, -2.1
clock to ``cancel_i[0]`` rise        625.9, 698.8, -73.0        340.8, 377.0, -36.2
clock to ``ring_out_data[0]`` rise   315.8, 367.4, -51.6        186.4, 213.3, -26.8
clk_core min clock tree path against 418.0, 400.0, +18.0        237.0, 226.8, +10.2
the earliest of the top's registers
clk_core max clock tree path against 502.4, 532.7, -30.3        301.3, 300.4, +0.9
the latest of the top's registers
==================================== ========================== ==========================

Inputs on clk_core and clk_ring agree within 4.1 ps. The reference bus,
whose inputs pass the hold delay cells, differs by 9 to 32 ps. The
outputs are 26 to 73 ps earlier in the Liberty than flat, and the clock
tree paths are narrower than the flat spread of the top's registers. The
flat latest arrival, 532.7 ps at SS, equals that of ``make flat-clock`` in
signoff_2. chip_flat_1 gave 627.1 ps on a development top, which
no longer stands. The cause of the output difference was not traced. The
integration notes send output timing to the hand-off netlist, SPEF and SDC
instead, which agree with sign-off.

The flat clock runs of the same session (``make handoff-clock-SS
handoff-clock-FF``) gave the figures of the integration notes::

    clock: insertion 532.7 ps, at u_step.queued_power[58]$_DFFE_PP_/CLK, 45305 sinks, limit 595 ps: PASS
    clock: lane gates 257.4, 259.2, 253.8, 253.1, 258.4, 259.8, 254.6, 253.9 ps
    clock: insertion 319.0 ps, at u_lane_5/u_im3.basis_reg[3][22]$_DFFE_PP_/CLK, 45305 sinks, limit 595 ps: PASS
    clock: lane gates 155.4, 157.1, 153.4, 152.8, 156.4, 157.7, 154.2, 153.7 ps

Not done
--------

* The TT views were built and their SDC written, but not compared, because
  sign-off's port figures are judged at SS and FF.
* Only the top's Liberty was set against flat timing, and only at the arcs
  above. The lane's Liberty stands in sign-off's top-level run, which timed
  the top with it.
* ``make signoff`` was not run in one piece. The hand-off steps ran on the
  signed-off layouts, and the Makefile change keys every stage of
  ``scripts/stages.py`` afresh, so its next run rebuilds both levels.
