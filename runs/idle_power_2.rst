Idle power ratio on the final layouts
=====================================

``make idle-ratio`` was run at commit ``aea2bc1`` on the final lane and the
final top (``final.v`` and ``final.spef`` of both levels), with the method
of the verification notes (Idle power ratio): RTL activity for registers,
clock gates, SRAM outputs and data inputs, and every other net propagated
by the timer. It passes::

    idle-ratio: idle standard cells   14.472 mW (top 13.669, lanes 0.803); a lane's clock tree 0.022 mW, its registers 0.025 mW
    idle-ratio: full standard cells  387.290 mW (top 18.432, lanes 368.858); a lane's clock tree 3.093 mW, its registers 11.968 mW
    idle-ratio: idle 14.472 mW over full 387.290 mW = 3.74% (limit 15%): PASS

Comparison with sign-off
------------------------

Sign-off's power check in the lane's fourth whole run simulates the final
lane netlist over the same workload window (18,716 to 35,006 ns of the
``workload`` run, seed 1) without cell delays. Its figure is less than half
of this check's mean lane:

=================== ================== ===================
one lane, workload  this check, mW     sign-off, mW
=================== ================== ===================
clock tree          3.09               3.03
registers           11.97              9.46
other cells         31.05              8.51
total               46.11              21.0
=================== ================== ===================

The clock trees agree within 2%, which shows that the parasitics, the
corner and the gated clock are read alike. The difference lies in the
logic. The timer propagates the annotated register outputs through each
gate as if its inputs were independent, which overstates the toggling of
the lane's multipliers and adders 3.6 times. The registers' data inputs
are propagated too, which can explain their excess of about a quarter.
The full load is therefore about twice too high and the ratio about half
its true value.

One lane on its netlist
-----------------------

To check that comparison with this check's own tools, the ``workload`` run
was simulated once more with ``u_lane_0`` alone on its final netlist and the
rest of the design as RTL, in four states and without cell timing, and the
activity of the lane over the window was read into a power run of the lane
alone (its final netlist and parasitics, TT). The run reached both window
marks at the RTL's times, 18,716.3 and 35,005.6 ns, with no bench failure.
The activity reached 97.7% of the lane's cell pins (137,347 of 140,640);
the rest lie on its clock networks, which keep the clock's activity. The
lane then agrees with sign-off within 0.3%:

=================== ====================== ===================
one lane, workload  netlist activity, mW   sign-off, mW
=================== ====================== ===================
clock               3.088                  3.03
sequential          9.431                  9.46
combinational       8.544                  8.51
total               21.063                 21.0
=================== ====================== ===================

With each lane at this 21.06 mW and the top's own cells at their
propagated 18.4 mW, the full load is 186.9 mW and the ratio 7.7%, or 7.3%
with the gate-level idle figure below. Both are estimates, because seven
lanes are taken from the first and the top's own cells are still
propagated, but both are well inside the limit.

Gate-level activity, tried
--------------------------

The bench's ``idle`` and ``workload`` runs were simulated on the top's
final netlist with the eight lanes' final netlists, the kit's cell models
(written by ``scripts/cell_models.py``, as for the scan shift, whose
clock-gate model is the kit's own) and the SRAM model of the testbench, in
four states and without cell timing. The harness stopped each run at its
window's end, and the simulator counted the activity of every net below
the design from the window's start, so the SAIF's duration equals the
window. The power run read it with ``read_saif`` scoped to the design.

The idle run reached ``idle_start_ns`` at 1,031.7 ns as on the RTL, with no
bench failure up to the window's end, and its activity reached 99.50% of
the cell pins (1,227,374 of 1,233,505). The 6,131 pins left out all lie
on free-running clocks (the top's trunk and leaf buffers, the clock pins
of its registers, the clock gates' inputs and the lanes' clk_ring trees),
where the timer keeps the clock's activity from the constraints. The lane
clocks at the lane flops toggle 0 times, as before.

========================= ========================== ==========================
idle, mW                  propagated (``aea2bc1``)   gate-level activity
========================= ========================== ==========================
top level, own cells      13.669                     12.892
top clock trees           3.923                      3.922
top registers             6.802                      6.141
top logic                 2.944                      2.830
eight lanes               0.803                      0.737
standard cells            14.472                     13.629
========================= ========================== ==========================

Of the 3.81 million nets in the idle SAIF, 1.48 million are unknown for part
of the window. Most are the lanes' registers, which are never clocked while
their gates are closed and keep the unknown start state. They do not
toggle, as the real registers would not.

The workload run was too slow for the check. After half an hour on four to
eight threads (the simulator used between 1.4 and 4 cores) it had passed
4 of the 18 output windows that come before the window's end, which
points to more than two hours for one run, against about 20 minutes for
the whole target. The run with one lane on its netlist took 21 minutes on
four threads. A build of the same netlists through the simulator's
Verilator interface compiled in 1 minute 17 seconds but took 18 minutes on
one thread for the 7.4 us of the idle run, so it was no faster.

Not done
--------

The ratio was not measured with gate-level activity at full load over
both levels, so the check keeps the propagated activity, and its 3.74%
stands as an optimistic bound. The bias of the top's own 18.4 mW at full
load is not known, and only ``u_lane_0`` was simulated on its netlist. The
scripts of the gate-level attempt were not committed. No ratio was taken
at a hot corner. The SRAM figures rest on the typical-only view and are
estimates.
