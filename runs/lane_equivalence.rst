Lane equivalence
================

``make equivalence-lane`` proves the placed netlist of the lane, with its scan
chains and repair buffers, equal to the RTL. The reference is written from
the RTL, the stages of the synthesis run guide the search, both clocks are
listed, ``scan_en`` is held at 0, and ``scan_out`` is left out on both
sides because the RTL ties it low. The run starts from the lane's two
synchronous resets, ``rst_core`` and ``rst_ring``, held for four cycles.
The log excerpts are in ``tools/logs/equivalence.txt``.

Cause and fix
-------------

The first two attempts read the RTL again for the reference while the
lane RTL was being edited, some minutes after synthesis had read it, and
named no reset. The first, on the placed netlist, ran out of its 900 s
budget with no answer; the second, on the synthesized netlist, found a
difference at ``replica_q[8]`` in frame 12, and two files of the lane RTL
(the delay loop and the lane timing) had changed between synthesis and the
reference. Synthesis now copies the RTL it reads into
its report folder, and the reference is written from that copy, so both
sides always come from the same text. With the reset named as well, the
check passes in about 12 s.

========================================= ============ ================
run                                       time         result
========================================= ============ ================
placed netlist, RTL read again, no reset  12 min 40 s  no answer
synthesized netlist, RTL read again       4 min 50 s   not equal
synthesized netlist, same RTL, reset      12 s         equal
placed netlist, same RTL, reset (CI)      12 s         equal
========================================= ============ ================

Unchecked
---------

The pass holds with ``scan_en`` at 0, from a reset, and with the guard
against glitches on clocks and resets off (the lane has two clocks). The
shift path of the chains is not proved here; it needs a flush of every
chain in simulation.
