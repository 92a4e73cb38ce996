# Spare cell plan of release 1.3, for both levels
# (Tusker-PCC specification, Spare cells). The spare stage of each level
# places its groups from this plan, and the floorplan check holds the
# layout to it.

# group mix
# Taken from the masters of the 1.1 change's synthesized cones at their drive
# strengths (INVx1, NAND2x1, AO32x1, OA211x2), with three-input NAND and NOR,
# XOR and XNOR, a buffer and a hold delay cell, a two-input multiplexer
# function (AO22x1 with the group's inverter on the select), two flops of the
# design's scan-flop master, and a tie-high and a tie-low cell that tie every
# input of the group. No clock gate: a gate added in metal would put its own
# delay on every register behind it, past the insertion cap and the skew
# limit, so a gating change is made as a data enable.
set spare_mix {
    tie_high TIEHIx1_ASAP7_75t_R
    tie_low  TIELOx1_ASAP7_75t_R
    inv_a    INVx1_ASAP7_75t_R
    inv_b    INVx1_ASAP7_75t_R
    nand2    NAND2x1_ASAP7_75t_R
    nor2     NOR2x1_ASAP7_75t_R
    nand3    NAND3x1_ASAP7_75t_R
    nor3     NOR3x1_ASAP7_75t_R
    ao32     AO32x1_ASAP7_75t_R
    oa211    OA211x2_ASAP7_75t_R
    mux      AO22x1_ASAP7_75t_R
    xor2     XOR2xp5_ASAP7_75t_R
    xnor2    XNOR2xp5_ASAP7_75t_R
    buf      BUFx2_ASAP7_75t_R
    hold     HB1xp67_ASAP7_75t_R
    flop_a   SDFHx1_ASAP7_75t_R
    flop_b   SDFHx1_ASAP7_75t_R
}
# the members that are flops: no dont_touch (it stops the clock tree
# builder), clock pin tied low, outside every scan chain
set spare_flops {flop_a flop_b}
# inputs tied high; every other input of the group is tied low
set spare_tied_high {nand2 nand3}

# names
# A spare is spare_gNN_MEMBER and the group's tie nets spare_gNN_high and
# spare_gNN_low. The constraints' gate on unconstrained endpoints excludes
# exactly this pattern.
set spare_pattern {spare_g*}

# reach, Manhattan, from every placed cell of the level's own logic to the
# centre of a group; the groups are sited at the reach less a margin for
# the legalization of the group's cells
set spare_reach(top) 30.0
set spare_reach(lane) 25.0
set spare_margin 3.0
# sample step of the rows, for the sites and for the cover
set spare_step 3.0
# A region's groups serve its own cells and those of the level around it,
# while other groups stay out of it. The rows that a region leaves free
# above and below it, for the SRAMs' own logic and the buffers of the nets
# that cross it, hold no group.
set spare_region_clearance 2.0

# clusters: spare flops needed within reach of the centroid of a unit's
# registers (instance name patterns, where ?? stands for an escaped bracket)
# The west end takes seven groups: the metal-only rehearsal of release 1.3
# rebuilt the 1.1 change's cones there from 43 spares of six groups, and
# the four groups within 30 um of them fell short.
set spare_clusters(top) {
    ring_node   8 {u_ring.*}
    west_rx    14 {u_rx.* u_bcast.west_*}
    column_0    4 {u_bcast.gen_column??0??.*}
    column_1    4 {u_bcast.gen_column??1??.*}
    column_2    4 {u_bcast.gen_column??2??.*}
    column_3    4 {u_bcast.gen_column??3??.*}
    step        4 {u_step.*}
}
set spare_clusters(lane) {
    ring_node    8 {u_ring.*}
    delay_loop   4 {u_loop.*}
    nlms_control 4 {u_nlms.active_history* u_nlms.adapting* u_nlms.apply_last* u_nlms.discard_pending*
                    u_nlms.gate_enable* u_nlms.gradient_ready* u_nlms.issue* u_nlms.pending_valid*
                    u_nlms.start_pipe* u_nlms.step_ready* u_nlms.take_pipe* u_nlms.update_valid*
                    u_nlms.updating*}
}

# budget
# The spares count in the starting utilization, which stays at the
# specification's 58% in the lane and 52% at the top. The lane's outline is
# fixed, so its groups are as many as fit below 58%. The top's placeable
# regions grow for the groups that its cover needs and for this reserve,
# which takes the clusters' and the clk_tx region's own groups.
set spare_utilization(top) 0.52
set spare_utilization(lane) 0.58
set spare_reserve(top) 8

# own logic: every placed standard cell of the level but spares, the
# revision byte's tie pairs and physical cells
set spare_physical {TAPCELL* FILLER* DECAP*}
set spare_revision_pattern {u_ring.u_metal_id.*}
