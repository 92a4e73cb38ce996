Lane flow checks and CI time
============================

``make ci-flow`` synthesizes the lane, places it, checks the placed
design, proves it against the RTL, runs the early sign-off of both levels
and the floorplan and scan check, and ends at the first step that fails.
Each check below was seen to fail once on a bad input.

Checks
------

=========================== ============================================= ===================================================
step                        what fails it                                 bad input that was seen to fail
=========================== ============================================= ===================================================
``lane-synth``              SLVT over 32% of the instances, any DFFHQx4   the stand-in lane at the default price on leaky
                            (``scripts/netlist_stats.py``)                cells: 38.8% SLVT
``lane-verify``             an unconstrained endpoint or any other        the lane SDC without its clk_core output delays:
                            finding of ``check_setup``                    102 outputs without a delay
``lane-verify``             a constraint that names nothing               the lane SDC with a crossing bound to a clock
                                                                          that does not exist
``lane-verify``             an illegal placement or macro, a cell pin     the placed lane with the VDD pin of one cell
                            without supply, a supply without pin or       disconnected: one fault
                            grid
``equivalence-lane``            anything but a proof of equivalence           a reference read from a later RTL: not equal
``check-floorplan-lane``    utilization, outline, keep-out, row           ``make check-floorplan-lane-bad``:
                            orientation, macros, pin edges and layers,    ``ring_in_data[0]`` moved to M5, one fault; this
                            chains (count, length, clock, last stage,     target runs in every CI pass
                            every flop), routing and supply layers
=========================== ============================================= ===================================================

``lane-place`` stops at any error of the placer, and the scan swap and
stitch stop on a flop without a scan twin, a flop on no lane clock, a chain
of over 1,000 flops or a chain that only a first synchronizer stage could
end.

Early sign-off
--------------

The configurations of both levels belong to another part of the project.
With working copies that name the files and modes below, the early run
passed every check it makes on both levels (lock, sdc, constrained,
exceptions, and the tap rule on the lane), in 85 s for the lane and 47 s
for the top. With the configurations as they stand, which have no port
entries yet, the lane's early run fails its sdc check, and ``make ci-flow``
stops there.

===================== ==================================== =========================================
entry                 lane (``signoff/pcc_lane.toml``)     top (``signoff/tusker_pcc.toml``)
===================== ==================================== =========================================
``[files] synth``     ``build/synth/pcc_lane.v``           ``build/synth/tusker_pcc.v``
``[files] def``       ``build/lane/placed.def``            from the top's own flow
mode ``func``         ``flow/sdc/pcc_lane_func.sdc``       ``flow/sdc/tusker_pcc_func.sdc``
mode ``shift``        ``flow/sdc/pcc_lane_shift.sdc``      ``flow/sdc/tusker_pcc_shift.sdc``
===================== ==================================== =========================================

The lane's limits give no port budgets, so its configuration needs port
entries that match its SDC, in this order: ``clk_*`` driven by
BUFx4_ASAP7_75t_R; in func mode ``ring_in_*``, ``rst_ring`` and
``scan_in[32]`` at [0, 2.25] ns input, ``ring_out_*``, ``ring_quiet`` and
``scan_out[32]`` at [0, 2.25] ns output, then ``*`` at [0, 0.52] ns input
and [0, 0.43] ns output; in shift mode ``*`` at [0, 4.0] ns both ways; all
inputs driven by BUFx2_ASAP7_75t_R and all outputs loaded with 6 fF.

The top's locked limits cover only its functional ports, so its
configuration needs: ``rst_*`` driven by BUFx2_ASAP7_75t_R; in func mode
``scan_in[32]`` and ``scan_out[32]`` at [0, 2.25] ns, ``scan_in[33]``,
``scan_in[34]``, ``scan_out[33]`` and ``scan_out[34]`` at [0, 0.91] ns,
then ``*`` at [0, 0.364] ns input and [0, 0.409] ns output; in shift mode
``*`` at [0, 4.0] ns both ways; inputs driven by BUFx2_ASAP7_75t_R and
outputs loaded with 4 fF. A project file may not set ``against``, so the
clk_tx scan ports count from the mean arrival, as the SDC now writes them.

Time
----

=========================== ======
step                        time
=========================== ======
lane synthesis (high)       31 s
floorplan                   1 s
placement and reports       8 s
checks of the placed lane   1 s
equivalence                 17 s
early sign-off, lane        85 s
top synthesis               9 s
early sign-off, top         47 s
floorplan and scan check    2 s
the same, bad input         2 s
total                       203 s
=========================== ======

The flow part of CI takes about 3.5 minutes on 8 threads, which leaves most
of the 20 minutes to the testbench.
