Reset and scan checks on the signed-off netlists
================================================

The reset check in four states was run for the first time on the routed
netlists, and the scan shift with every chain held to its own recorded
length (Tusker-PCC verification, Scan shift and Reset in four states). The
netlists are the final netlists of both levels from the second whole
sign-off pass, on the frozen RTL (commit 5df060d), unchanged by these runs.
Every run used two cores.

Results
-------

================================== ====== ======================================================
run                                time   result
================================== ====== ======================================================
``scan-shift-lane``                15 s   49 chains pass, each equal to its record (106 to 107
                                          clk_core flops, 89 clk_ring)
``scan-shift-top``                 32 s   51 chains pass, each equal to its record (940 to 949
                                          clk_core, 804 clk_ring, 875 and 875 clk_tx)
``scan-shift-lane-bad``            19 s   chain 23 broken, then chain 23 of 105 flops against
                                          its record of 106
``scan-shift-top-bad``             34 s   chain 29 broken, then chain 29 of 948 flops against
                                          949
``reset-four-state``               2 s    pass, unchanged: no unknown signal in 20,627 samples
                                          of 209 signals, both orders
``reset-four-state-netlist``       62 s   cell models pass. Both orders fail with 9 of 209
                                          signals unknown, all scan outputs
``reset-four-state-netlist-bad``   135 s  752 optimistic outputs in the broken models, 28
                                          signals unknown in the broken netlist
================================== ====== ======================================================

From the logs::

    cell check: 113792 vectors on 222 models, 0 optimistic, 0 wrong, 320 pessimistic outputs
    cell check: pessimistic in SDFHx1, SDFHx2, SDFHx3
    unknown scan_out at 18.784 ns (reset held for its minimum)
    unknown lane 0 scan_out at 18.784 ns (reset held for its minimum)
    reset check (ring_first): 20627 samples, 4311043 probes, 9 signals unknown

    break reset: A of a copy of _31714_ (NOR2x1_ASAP7_75t_R) tied to 0, the copy driving only the D logic
    break reset: A2 of _31715_ (AO32x1_ASAP7_75t_R) tied to 1
    unknown LANE_CLK_EN at 18.784 ns (reset held for its minimum)

    break scan: \active_in$_SDFF_PP0_ taken out of its chain and bypassed
    FAULT chain 23 is 105 inverted in the routed netlist, recorded 106 true
    FAULT chain 23 length 105, recorded 106

Scan outputs after reset
------------------------

The only signals that the netlists leave unknown and the RTL does not are
the scan outputs. The RTL ties the lane's ``scan_out`` and the top's
``scan_out[50:49]`` low, while the stitched netlists drive every scan output
from the last flop of its chain. A print of the outputs at 5,000 ns in the
core-first run gave the following.

=========================== ======================================================
outputs                     state at 5,000 ns
=========================== ======================================================
each lane, 49 bits          28 unknown: 26 chains end on a flop without reset,
                            and 2 on ``u_im3.power_sum`` bits 10 and 5, which are
                            reset but load unknown data while the lane runs
                            through the gate's close count after the release
top ``scan_out[48:0]``      lane 4's outputs, the same 28 unknown
top ``scan_out[50:49]``     known, since the FIFO entries at the chain ends had been
                            written by then, unknown from the reset until then
=========================== ======================================================

Nothing in the RTL or the flow was changed. The specification did not say
what a scan output carries outside the shift mode. It now states that the
value is undefined and that the chip must ignore it (Tusker-PCC
specification, Scan), so the netlist run probes the other 200 signals.
Rerun that way on the same netlists, both release orders pass with no
signal unknown in 20,627 samples. The RTL run still probes the tied-low
scan outputs.

Cell models
-----------

The check of the cell models against the Liberty functions found no model
that turns an unknown into a known value. The scan flops give x for a
clock that goes from 1 through x to 0 with a D unlike the stored value,
where no rising edge can have occurred. That is pessimistic, and no such
clock arises in the reset bench, where every clock is known and the gated
clocks stay known.

A copy of the top's netlist whose core reset synchronizer has its last
flop's set pin tied high gave the same 9 unknown signals and no other,
because the flop takes the set value from the first stage at its next
edge. The netlist bad case therefore cuts a register's synchronous reset
instead.

Open
----

* The scan outputs are not probed in the netlist run, since they are
  undefined outside the shift mode.
* No cell delays, scan capture cycle or switching of ``scan_en`` were
  simulated.
