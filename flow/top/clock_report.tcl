source [file join [file dirname [info script]] trunk_report.tcl]

proc arrivals {pins} {
    lmap pin $pins {get_property $pin arrival_max_rise}
}

proc span {values} {
    format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# insertion by level
# The lane's own mean insertion at the slow corner, from its routed run, is
# added to the arrival at its clock pin for the insertion to a lane flop.
set lane_insertion 173.0
set lane_pins [lmap lane {0 1 2 3 4 5 6 7} {get_pins u_lane_$lane/clk_core}]
set lane_arrivals [arrivals $lane_pins]
set flat [lmap time $lane_arrivals {expr {$time + $lane_insertion}}]
set sram_pins {}
foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x128"} {
        lappend sram_pins $pin
    }
}
set sram_arrivals [arrivals $sram_pins]
puts [format "clock: lane gates %s (spread %.1f ps), lane clock pins %s, lane flops %s" \
    [span $arrivals] $spread [span $lane_arrivals] [span $flat]]
puts [format "clock: SRAM clock pins %s, top registers mean %.1f ps slow, %.1f ps fast" \
    [span $sram_arrivals] [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]

# latest top register
set latest 0.0
set latest_pin ""
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
    }
}
puts [format "clock: top registers latest %.1f ps slow, at %s" $latest $latest_pin]
sta::redirect_file_begin $build/clock_skew.txt
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
}
sta::redirect_file_end
