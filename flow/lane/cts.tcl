source [file join [file dirname [info script]] corners.tcl]

read_db [stage_file LANE_PLACED_DB placed.odb]
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}

# clock trees
# The platform prices clock wires at 51 ohm/um, while the trees route on M4
# and M5 (19 ohm/um on M5), so the tree is planned with M5's values. SLVT
# buffers keep the lane's insertion under its 200 ps budget at the slow
# corner (LVT gave 221 ps).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30

# constraints again
# The port budgets count from the mean arrival at the registers, which exists
# only once the trees stand.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stage cts_built
source [file join [file dirname [info script]] report.tcl]

# timing repair
# Hold keeps 15 ps in hand. Sign-off read up to 4 ps less at the fast
# corner, at inputs whose delay it counts from another register near the
# mean arrival, and the lane inside the top reads a few picoseconds less.
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] report.tcl]

# insertion and skew
sta::redirect_file_begin $reports/clocks.txt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
}
sta::redirect_file_end
foreach corner {slow fast} {
    puts "mean insertion $corner: clk_core [format %.1f [mean_clock_arrival clk_core $corner]] ps,\
        clk_ring [format %.1f [mean_clock_arrival clk_ring $corner]] ps"
}

write_db [stage_file LANE_CTS_DB cts.odb]
