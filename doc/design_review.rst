Tusker-PCC design review
========================

The plan was reviewed before design work began, against the requirements
alone. Concrete cases were worked through it step by step (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. The plan was then fixed. A fault is serious when the design loses
cancellation, data or a register access, or when the floorplan cannot hold
it. It is moderate when adaptation degrades or a budget needs a change to
close.

Bench runs are named as they are selected on the testbench
(``test=NAME``). Other checks are the project's own scripts and the sign-off
command.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The echo delay had no stated minimum or maximum and the loop no
       clamp. With a residual delay of 6 samples, tap 0 needs x[990] in
       word 198, which is complete only when x[994] arrives but must be
       read about 4.5 periods before sample 996, so the lane reads the word
       written 1,280 samples earlier. A delay near 1,280 reads the word
       being overwritten.
     - serious
     - D_MIN and D_MAX are derived from the final pipeline. The delay
       register, the loop and ring writes are clamped to them, a loop held
       at a limit sets a status bit, and the integration notes give the
       modulator its coarse-delay rule.
     - ``test=delay_limits``
   * - R2
     - A delay step met a pending coefficient set. The set computed from
       block b waits for the next boundary, a step in mid-block shifts the
       active set, and the unshifted pending set then replaces it. Every
       tap is one sample off for a whole block (residual -5.7 dB at fs/12,
       +3 dB at fs/4), and the loop steps back.
     - serious
     - Steps are taken only at ``block_strobe``, in the cycle of the
       coefficient swap, and are applied to the set being loaded. Gradient
       products that straddle a step are discarded. Tusker-PCC interface
       gives the order of the two writes.
     - ``test=drift``
   * - R3
     - A lane enable that resets to 0 closed the gate before the lane's
       registered reset reached its flops. Coefficients and accumulators
       stayed unknown in four-state simulation, the update kept them so,
       and the delay loop and ``hist_rd_addr`` went unknown.
     - serious
     - The core reset forces every functional clock gate open, the
       minimum reset length is stated, and every register in a feedback
       loop and every control register is reset or cleared before use.
     - ``test=idle`` (reset with every lane disabled, then registers and
       coefficients read), the four-state runs of ``make bench-four-state``,
       ``make reset-four-state`` (no control signal unknown after reset,
       every lane disabled, seen to fail with the lane gates closed during
       reset), ``test=reset_core``, ``test=reenable``
   * - R4
     - The reference FIFO under a reset of one domain. With ``rst_core``
       alone for 20 cycles the writer advances 10 entries while the read
       pointer returns to 0, giving a fill of 13 on 8 entries and torn
       192-bit words. ``rst_tx`` alone leaves stale valid entries. The
       reference moves against the receive stream by up to 8 samples,
       beyond what a one-sample loop can recover.
     - serious
     - The FIFO resets as a unit, with each side's reset synchronized into
       the other and both pointers released together. Reading starts at a
       fixed fill and then takes one entry per sample period. Entries
       without ``ref_valid`` are written as zeros, so the history position
       never slips. Replicas are masked and adaptation held until the
       history is rewritten.
     - ``test=reset_tx``, ``test=reset_core``, each in mid-traffic with an
       access in the first cycle after the reset ends
   * - R5
     - A ring access to a gated lane, made to configure a spare lane before
       enabling it, was never acknowledged because the lane's core-side
       handshake had no clock, and later writes were lost. A ring reset
       that cleared ring-side register copies turned a read-modify-write of
       the lane enables into disabling seven lanes.
     - serious
     - Every register's authoritative copy is in clk_core. Every packet
       returns a status, and accesses to a gated or in-reset lane are
       refused. The lane enable is split into a clock enable and an active
       bit. A ring reset alone aborts only the packet in flight.
     - ``test=idle``, ``test=column`` (refused accesses), ``test=reset_ring``
   * - R6
     - The outline did not hold the floorplan. North-south, 2 x 73 + 2 x
       (16.72 + 4) + 10 = 197.4 um exceeded 196 um, and east-west 4 um
       were left for the whole west end. Any 2:1 outline of this
       arrangement left the top at most 40% utilized if every leftover
       area counted, while the spine alone would be at 70%.
     - serious
     - The outline is found by placing the blocks. Lanes are about 89 x 77
       um, the die about 411 x 205 um and the west end about 41 um. The top
       places cells only in the spine, the west end and the west strip,
       with placement blockages elsewhere, at 52% over those regions.
     - floorplan check in CI (utilization by level, channel widths, pin
       sides, macro orientation), placed top
   * - R7
     - A radix-2 step divider needs 128 cycles for eight lanes in a
       64-cycle block, so lane 7's gradient of block b was scaled by the
       power of block b-1. A carrier starting from idle got mu/delta
       against full power, and its coefficients saturated.
     - moderate
     - The normalizer is pipelined at one lane per cycle, and the step
       applied to a block's gradient is computed from that block's power.
       The gradient is held until the step arrives.
     - ``test=power_step``
   * - R8
     - A column's broadcast stage was gated by one lane's enable. With lane
       0 off and lane 4 on, lane 4's error froze and its coefficients
       drifted.
     - moderate
     - Column stages and column adders are gated by the OR of the two
       lanes' enables, and each lane's data is masked by its own.
     - ``test=column``
   * - R9
     - Widths wrapped. A 24-bit block power overflowed at -12 dBFS over 32
       samples, and a 14-bit error wrapped at a residual of +8,200,
       turning the gradient's sign.
     - moderate
     - Accumulators are full width, the error, power and coefficients
       saturate, and the power is sent in a shifted form.
     - ``test=full_scale``
   * - R10
     - A re-enabled lane resumed from stale history and coefficients, and
       its stale replica disturbed every carrier through the shared error.
     - moderate
     - The gate and history open first, the active bit takes effect only
       after the history is refilled, and the coefficients are cleared on
       activation.
     - ``test=reenable``
   * - R11
     - Switching the adaptation gate in mid-block left a half-written
       coefficient set, and the first update after power-up used
       uncleared accumulators.
     - moderate
     - ``adapt_en`` is sampled at ``block_strobe``, the engine's clock runs
       until an update in progress has finished, and the first partial
       block is not applied.
     - ``test=adapt_toggle``
   * - R12
     - The trunk budget of 250 ps was too small. The 441 um route with
       repeaters every 80 um costs about 300 ps with its splits.
     - moderate
     - Repeaters are placed every 120 to 160 um (about 0.4 ps/um), and the
       trunk budget is 260 ps with its splits and tap drivers.
     - trunk arrival script on the routed top, flat insertion and skew
   * - R13
     - The cancelled output would fail setup if its 409 ps budget counted
       from the clock port, since 500 ps of insertion plus clock-to-output
       exceeds 909 - 409 - 27 ps.
     - rejected
     - Not a fault. The clk_core port budgets count from the mean clock
       arrival at the port registers, because the converter's flops run in
       step with this block's, and the plan now says so. The rest of the
       case stands. Inputs with a minimum delay of 0 need hold delay, and
       the reference bus, timed from the clk_tx pin, needs hold delay of
       about the clk_tx insertion.
     - sign-off timing of both modes at both corners

Review of later changes
-----------------------

The changes made to the plan for the faults above were reviewed in the same
way. Four further cases were found, and each is settled by a rule in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - case
     - failing case
     - severity
     - outcome
     - covered by
   * - R14
     - A lane gate closed while a ring access was in the lane's clk_core
       half left the access without an answer, and the ring stopped.
     - serious
     - Settled in the specification (Ring). The top withdraws
       ``ring_allow``, waits for the lane's ``ring_quiet``, and only then
       stops the clock. Accesses that arrive later are refused in clk_ring.
     - ``test=column`` (an access right behind a gate close and right
       behind its re-open), ``test=reset_core`` (the reset across a write,
       with each write's status and return cycle checked against the
       allowance's fall); a gate that does not wait for ``ring_quiet``
       passes both, and fails the lane gate's own bench
       (``make lane-gate-check``)
   * - R15
     - ``sample_strobe`` was never aligned to ``rx_valid``, so the receive
       samples could fall in the wrong cycle of every period.
     - serious
     - Settled in the specification (Sample timing). The phase is taken
       from the first ``rx_valid`` after a core reset. A later ``rx_valid``
       in the other phase is dropped and sets ``rx_phase_error``.
     - ``test=reset_core``, run with each of the two phases of the first
       ``rx_valid`` after the reset
   * - R16
     - After a delay step at boundary k, the gradient of block k-1, taken
       against the unshifted taps, was added to the shifted set and landed
       one tap off.
     - serious
     - Settled in the specification (Arithmetic, delay loop). The gradient
       of block k-1 is discarded when a step is taken at boundary k.
     - ``test=workload`` (the discard across a step, which fails on a
       lane without the discard), ``test=drift``
   * - R17
     - A lane gate closed during a coefficient update froze the pending
       gradient, the pending set and the step wait, and the step was lost
       or applied to the wrong history when the gate reopened.
     - moderate
     - Settled in the specification (Arithmetic, lane activation). When a
       gate opens, the effective active bit stays 0 for at least the
       history refill of 1,280 samples. While it is 0 the lane clears its
       update state, and the coefficients restart from zero when it rises.
     - ``test=reenable``

Review of release 1.1
---------------------

The change after release 1.0 (Tusker-PCC specification, Releases) was
reviewed in the same way, against the requirements, the plan's account of
the change and the released specification, interface and RTL. The common
cases, the resets, the empty and wrong-phase samples, the gated lanes, the
delay loop, the error broadcast bound, timing and the frozen layout were
worked through it. No serious fault was found. R18 changed the plan. The
other rows hold no fault, and each names the test that covers its case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - case
     - case worked
     - severity
     - outcome
     - covered by
   * - R18
     - ``rx_overload`` cleared only by a core reset stopped reporting after
       the first clip. A few clipped samples while the converter's gain
       settles set it at start-up, and a later sustained overload that
       stops adaptation went unseen. Re-arming the bit by a core reset
       clears every lane's coefficients and history, which leaves the echo
       uncancelled for at least about 13 us while the lanes converge again.
     - moderate
     - TOP_STATUS bit 3 is write one to clear. A set in the same cycle as
       the clearing write wins, and a core reset also clears it.
     - the overload_clear case at the end of ``test=idle`` (a clip, a
       clear by a ring write, a clip in the cycle of a clearing write, the
       bit read after each), and the fault ``overload_clear_wins``
   * -
     - An accepted sample with I or Q at -2048 or +2047, each of the four
       codes alone and in bursts, in mid-traffic with every lane adapting.
     - none
     - The error reaches every lane with ``err_valid`` at 0, and no lane
       adapts on it. The cancelled output and ``cancel_valid`` are those of
       release 1.0, and ``rx_overload`` is set.
     - the overload case at the end of ``test=full_scale``, and the fault
       ``overload_adapts``
   * -
     - A full-scale code in a period without ``rx_valid``, and in an
       ``rx_valid`` dropped in the other phase.
     - none
     - Neither sample is accepted, so neither is overloaded or sets the
       bit.
     - the overload case at the end of ``test=full_scale``
   * -
     - An overloaded sample in the first period after a core reset, and
       after a tx reset alone.
     - none
     - After a core reset the bit reads 0 and the first accepted sample
       sets it. A tx reset alone keeps the bit, and the sample sets it
       while the histories refill.
     - the overload_reset case at the end of ``test=reset_tx``
   * -
     - The overload term on the error's way to the lanes.
     - none
     - The term is decoded from the receive input registers in the cycle
       in which the sample is accepted and gates the valid bit in that
       cycle. The error keeps its 3 cycles, and no stage is added.
     - the error broadcast probe of ``make bench-probes``
   * -
     - Software must tell release 1.1 from release 1.0.
     - none
     - ID reads 0x5043_4302.
     - the overload_clear and overload_reset cases
   * -
     - The change is made on the routed top of release 1.0.
     - none
     - An ECO on that database, with its own sign-off configuration, the
       same limits, a ``[frozen]`` table and its own targets.
     - sign-off of the ECO's configuration

Review of release 1.2
---------------------

The second change after release 1.0 (Tusker-PCC specification, Releases and
Clock gates at the top) was reviewed in the same way, against the
requirements and the plan's account of the change. The new clock gates, the
compact clk_tx domain and their budgets were worked through it. Three
findings were reported as serious and two as moderate. R19, R22 and R23
changed the plan. R20 and R21 rest on behaviour that the plan did not state
and that release 1.1 already has. The plan now states it, and each keeps a
test. The rows without a number were then worked through the RTL of
release 1.2 and hold no fault.

The runs named ``flush``, ``enable_alone``, ``history_gap``, ``sweep``,
``queue``, ``frozen_power``, ``reenable``, ``reset_core``, ``reset_tx`` and
``reset_ring`` below belong to the clock-gating bench (``make
bench-gating``), which stands beside the testbench of release 1.1 and leaves
it unchanged. The faults named with them are patches in ``tests/faults``
that the bench was seen to fail on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - case
     - case worked
     - severity
     - outcome
     - covered by
   * - R19
     - Gated summer stages kept a stale partial sum. With the last two
       lanes of column 2 cleared by one ring write at edge N, the gates of
       the column adder, the pair stage and the total closed from N+2,
       before the masked zeros reached them at N+2 to N+4, so every later
       cancelled sample was the receive sample less a constant. With one
       column cleared in mid-traffic, its adder's stale sum of the two
       lanes' last replicas was added to the error of the six running
       carriers.
     - serious
     - A stage's gate closes only after the masked zeros have reached it,
       its depth below the mask plus one cycle after the last of its
       lanes' gates closes. The minimum length of the core reset covers the
       same flush.
     - ``flush`` (the last open lane of a column, then a whole column,
       then the last four open lanes cleared, each by one ring write, with
       the cancelled output checked bit for bit against the model
       afterwards), the reset runs of ``make bench-gating``, and the fault
       ``summer_no_flush``
   * - R20
     - A lane whose clock enable is cleared while its active bit stays 1
       would keep releasing its frozen replica if its refill state were
       cleared only when the gate reopens.
     - serious as reported, no fault of the design
     - The effective active bit is formed from the open gate, the active
       bit and the refilled history, and falls in the cycle after the
       clock enable. The refill clears take effect on the packer's last
       clock edge, before its gate closes. The plan now says so.
     - ``enable_alone`` (a lane's clock enable cleared alone, its
       active bit left at 1, the other lane of its column adapting)
   * - R21
     - A stopped history's own write pointer would resume 643 samples off
       the shared write position after a gap that is not a multiple of
       1,280 samples.
     - serious as reported, no fault of the design
     - The history has no pointer of its own. The write position comes
       with each sample from the timing unit, and a gated history keeps it
       that way. The plan now says so.
     - ``history_gap`` (lanes re-enabled after gaps of 1,931 and 700
       samples, with their replicas checked bit for bit)
   * - R22
     - A lane gate that closed while ``hist_rd_en`` (about one disable in
       ten) or ``power_valid`` (about one in 64) was 1 froze it there. The
       SRAM's gate then opened at every read slot, and the step normalizer
       saw a new block power in every cycle, so its gate never closed and
       the idle power goal was lost.
     - moderate
     - Every lane output that feeds an enable at the top is qualified with
       a registered enable of the lane: ``hist_rd_en`` with the history
       enable in the SRAM's chip enable, ``power_valid`` with the gate
       enable in the power capture.
     - ``sweep`` (24 closing trials aimed at the cycle of a read and of a
       ``power_valid``, each gate's enable required at 0 by its stated
       cycle and through a final idle window), and the fault
       ``step_gate_raw_power``
   * - R23
     - The clk_tx reset synchronizer stood in the west strip, about 250 um
       from the compact region. Clock tree synthesis balanced the capture
       registers to it, so the clk_tx insertion and the bus's hold padding
       stayed near those of release 1.1.
     - moderate
     - Every clk_tx register, both reset synchronizers included, is placed
       in the region, and the floorplan check fails on a clk_tx sink
       outside it.
     - the floorplan and scan check in CI (``make check-floorplan-top``,
       whose bad case moves a clk_tx register out of the region), and the
       hold padding count on the routed top (``make hold-padding``)
       against the bound of Tusker-PCC specification, Clocks, resets and
       modes
   * -
     - A core reset asserted while a gate of the top is closed, or while
       its hold is counting down.
     - none
     - Every enable register is loaded with 1 at the reset's first edge,
       so the registers behind a closed gate are clocked, and held in
       reset, from the second edge on. The sum is zero within 8 cycles,
       and the step normalizer's valid bits are 0, well inside the
       reset's minimum length.
     - the reset runs of ``make bench-gating``, ``make reset-four-state``
       (no control output unknown after a reset with every lane disabled)
   * -
     - A core reset released with every lane disabled, then the idle
       window.
     - none
     - Every lane gate closes after the reset as if its enable had just
       fallen, and every gate of the top closes after it by its own count,
       the step normalizer's last. The idle window finds them closed.
     - the idle window of ``test=idle`` in ``make idle-ratio``
   * -
     - The last open lanes closed together in the cycle of their block
       powers, so that eight powers wait in the step normalizer's queue
       when the last gate enable falls.
     - none
     - The normalizer's gate stays open while a power waits or a step is
       in flight, and until 17 cycles after the last valid bit falls. Every
       step completes, the steps of closed lanes are dropped at the
       broadcast, and the normalizer stops empty.
     - ``queue`` (all eight lanes closed by one write aimed so that their
       block powers are taken at the edge at which the gate enables fall;
       one step a lane out of the normalizer, none at the lanes' ports, no
       valid bit left when its clock stops, every gate closed by its stated
       cycle), and the fault ``step_hold_lanes_only``
   * -
     - A lane's gate reopened after it closed with ``power_valid`` at 1.
     - none
     - The gate enable rises one cycle before the lane's first clock edge,
       so the frozen pulse reaches the normalizer once, with the lane's
       last block power. Its step arrives while the lane's history refills
       and is discarded with the lane's cleared update state, as in
       release 1.1. No gate is held open by it.
     - ``frozen_power`` (the last open lane closed at the edge that raises
       its ``power_valid``, every gate closed by its stated cycle, then
       reopened: its block power taken once and one step sent to it, with
       every output exact), and the faults ``power_capture_request`` and
       ``step_gate_raw_power``
   * -
     - ``hist_rd_data`` in the cycles after an SRAM access, now that the
       SRAM is clocked only at its accesses.
     - none
     - A read's data appears in the same cycle as in release 1.1, the one
       cycle in which the lane takes it. Between accesses the SRAM holds
       the output of its last access, where release 1.1 left it undefined.
       The four-state runs therefore no longer show a read taken in the
       wrong cycle as an unknown value, and only a wrong replica reveals
       it.
     - the frozen sets of ``test=workload`` (every output bit for bit)
   * -
     - The SRAM gate's enable is the chip enable, decoded from the history
       enable, the column's sample strobe, the pending write (on the
       packer's gated clock) and the lane's ``hist_rd_en`` (on the lane's
       gated clock), and not a register of the gate's own clock.
     - none
     - The gate's latch takes its enable only while the clock is low, so a
       decoded enable is safe. Its path is timed to the gate's clock pin,
       as the chip enable's is to the SRAM's.
     - sign-off timing of both modes at both corners
   * -
     - Scan shift through the registers behind the top's gates.
     - none
     - In the ``shift`` mode ``test_mode`` holds every gate open through
       its test-enable pin, so the gated registers shift on every edge, and
       the enable registers and hold counts are ordinary clk_core scan
       flops. The chains stay within clk_core.
     - ``make scan-shift-top`` on the netlist of release 1.2, with its bad
       case
   * -
     - One lane of a column closed while the other adapts.
     - none
     - The column adder's and the broadcast column's gates follow either
       lane's request, so the open lane's sum and error keep running (R8),
       and the column stage is clocked on exactly the edges at which
       release 1.1 loaded it. The error keeps its 3 cycles.
     - ``test=column``, the error broadcast probe of ``make bench-probes``
   * -
     - A lane's clock enable cleared and set again before its gate has
       closed.
     - none
     - The lane gate's request stays 1, so no gate of the top closes. The
       history enable falls and rises again, and the refill starts over, as
       in release 1.1.
     - ``reenable`` (the only open lane cleared and set again by the next
       packet, with its ``ring_quiet`` held at 0 by the bench in between,
       since the ring cannot deliver the second write before the gate
       closes; the gates that follow the request stay open, ``hist_en``
       falls and rises, every output exact), and the fault
       ``lane_gate_reopen_closes``
   * -
     - Software reads ID on release 1.2.
     - none
     - ID stays 0x5043_4302. The function is that of release 1.1, so
       software has no need to tell the two apart.
     - ``test=idle`` (register map and reset values)

Review of release 1.3
---------------------

The third change after release 1.0 (Tusker-PCC specification, Spare cells
and Releases) was reviewed in the same way, against the requirements and
the plan's account of the change. The spare cells, the revision byte and a
later change in metal alone that would use them were worked through it,
against the floorplan, the clock limits, the starting utilization and the
gates of CI. Two readings of the plan gave overlapping findings, which are
merged below. None was rejected, and each changed the plan. A finding is
minor when a rule of the plan cannot be kept as written, but no limit or
function is lost.

The spare checks named below belong to the floorplan check in CI
(``make check-spares-lane`` and ``make check-spares-top``), and each must
fail on its bad case (``make check-spares-lane-bad``, ``make
check-spares-top-bad``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 38 18

   * - case
     - case worked
     - severity
     - outcome
     - covered by
   * - R24
     - The overload decode of release 1.1 (for I and for Q, an 11-bit
       all-ones and an 11-bit all-zeros detector with a sign select) maps
       to three- and four-input cells, and from two-input spares its depth
       doubles. A plan that matches spares by type and distance alone says
       nothing of timing. With groups 30 to 60 um apart, a NAND2xp33 takes
       126 to 236 ps a stage at the slow corner, and the path into the
       west-end error register must still close in one cycle, because the
       broadcast has no stage to spare.
     - serious
     - The mix is taken from the masters of the 1.1 cones at their drive
       strengths, with three-input NAND and NOR gates and the AO32 and
       OA211 gates, and holds no xp33 gate. That it suffices is shown by a
       scratch change in metal alone on the routed top of release 1.3,
       which rebuilds those cones from spares, is routed and timed at the
       slow and fast corners, and is judged for equivalence and for frozen
       base layers.
     - ``make rehearsal`` and its run record (Metal-only rehearsal of
       release 1.3), with its scratch sign-off configuration
       ``signoff/tusker_pcc_rehearsal.toml`` (equivalence, frozen base
       layers, routing, timing), which gives the spares used, the nets
       rerouted, the masks touched and the slack of the rebuilt paths
       against the base.
   * - R25
     - A clock-gate spare used in metal hangs its registers behind a gate
       that the tree never balanced, about 100 ps at the slow corner for
       20 flops. That takes flops at release 1.2's 544.5 ps past the
       595 ps insertion limit, and the skew from 88 ps to about 190 ps.
       Fed from a tap instead, the gate takes about 40 ps of hold from its
       neighbours, whose margins are 10 to 13 ps.
     - moderate
     - The mix holds no clock gate. A later gating change is made as a
       data enable from spare gates, for which the group holds a two-input
       multiplexer (AO22x1 with an inverter on its select) and a hold
       delay cell.
     - the spare checks, which hold each level's spares to the plan's mix
       by master
   * - R26
     - One flop a group, placed for reach alone, leaves one or two spare
       flops near any lane register or column tap. A diamond of 25 um is
       14.5% of the lane's core, so a 4-bit count in ``lane_delay_loop``,
       or one new register for each lane of a column, cannot be built.
     - moderate
     - Two flops a group, and clusters, sited before the cover: at least
       eight spare flops within reach of each level's ring node and of
       the top's west-end receive and error logic, and at least four
       within reach of each column tap's broadcast stage, of
       ``pcc_step``, and of the lane's delay loop and NLMS control.
     - the spare checks, which count the spare flops within reach of each
       named unit
   * - R27
     - Tied spare inputs have no clocked arrival. Timing reports a spare
       flop's D, SE and SI as unconstrained endpoints, 24 pins for the
       eight flops at a ring node, so the CI gate on unconstrained
       endpoints would fail every landing once the spares exist.
     - moderate
     - The gate excludes exactly the instances that match the plan's name
       pattern, ``spare_g*``, with a written reason. An unconstrained
       endpoint of any other instance still fails it. On the layouts of
       release 1.3 check_setup lists each spare flop's clock pin, tied low,
       as an unclocked register pin (26 in the lane), and does not list
       the tied D, SE and SI pins, whose value is constant.
     - the constraints gate in CI (``make lane-verify``) and its bad case
       (``make lane-verify-bad``), whose bad input is an unconstrained
       endpoint that is not a spare
   * - R28
     - Spares created after global placement join no placement group, so
       detailed placement moves those sited in the clk_tx region, a fence,
       out to the clk_core rows beside it. A later clk_tx change built from
       them puts a clk_tx sink outside the region, which the floorplan
       check fails (R23).
     - minor
     - The groups sited in the clk_tx region join the region's placement
       group, and every other group stays outside it. The region's rows
       are covered only by its own groups.
     - the spare checks, which count the spare flops inside the clk_tx
       region
   * - R29
     - The spares, once counted, break the starting utilization. The
       lane's cells take 4,974 of the 5,000.8 um2 that 58% of its
       8,622 um2 core allows, which leaves 26.8 um2, and the top's take
       3,479 of the 3,484 um2 that 52% of its placeable regions allows.
     - minor
     - The spares count in the starting utilization, which stays at 58%
       and 52%. The lane takes 13 groups (28.1 um2; its own logic counts
       4,970.8 um2 at the spare stage), and where they cannot cover its
       rows at the reach, the reach grows and the shortfall is reported. The top's west end grows inside the
       unchanged outline to hold its groups at 52% (Tusker-PCC
       specification, Spare cells).
     - the spare checks' utilization of each level with and without the
       spares, and the spare stage's budget report. The lane's shortfall
       in reach comes from a run still to be made.
