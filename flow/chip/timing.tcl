source [file join [file dirname [info script]] flat.tcl]
set reports $build/timing_${corner}_$mode
file mkdir $reports
set name "flat $corner $mode"

# whole chip
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach slack [list $setup_wns $hold_wns] {
    if {abs($slack) > 1e6} {
        error "$name: no constrained path"
    }
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_tns -digits 1 > $reports/tns.txt

# lane boundaries
# Every path through a lane port crosses the boundary. A ring hop from lane
# to lane is counted on both sides.
proc crossing {direction pins delay} {
    global name reports
    set paths [find_timing_paths -through $pins -path_delay $delay -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "$name: no timed path $direction"
    }
    set worst [lindex $paths 0]
    report_checks -through $pins -path_delay $delay -sort_by_slack -group_path_count 10 \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/crossing_$delay.txt
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set slack [get_property $worst slack]
    puts [format "%s: %s %s %+.1f ps, %s to %s" $name $check $direction $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
set lane_inputs [get_pins u_lane_?/* -filter "direction == input"]
set lane_outputs [get_pins u_lane_?/* -filter "direction == output"]
file delete $reports/crossing_max.txt $reports/crossing_min.txt
foreach delay {max min} {
    crossing "into the lanes" $lane_inputs $delay
    crossing "out of the lanes" $lane_outputs $delay
}

# verdict
set verdict [expr {min($setup_wns, $setup_tns, $hold_wns, $hold_tns) < 0.0 ? "FAIL" : "PASS"}]
puts [format "%s: setup WNS %+.1f ps, TNS %.1f ps, hold WNS %+.1f ps, TNS %.1f ps, limit 0: %s" \
    $name $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
if {$verdict eq "FAIL"} {
    exit 1
}
