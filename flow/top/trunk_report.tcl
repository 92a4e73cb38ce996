set_propagated_clock [all_clocks]

proc rise {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# stages
set report [open $build/trunk.rpt w]
puts $report [format "%-20s %-22s %8s %8s %8s %8s" stage cell input output slew load]
foreach inst [get_cells clk_*] {
    set name [get_full_name $inst]
    puts $report [format "%-20s %-22s %8.1f %8.1f %8.1f %8.1f" $name [get_property $inst ref_name] \
        [rise $name/A] [rise $name/Y] [get_property [get_pins $name/Y] slew_max_rise] \
        [get_property [get_nets -of_objects [get_pins $name/Y]] capacitance]]
}

# lane gates
set arrivals {}
foreach pin [get_pins -hierarchical *u_icg/CLK] {
    if {[regexp {^u_gate_[0-7]\W} [get_full_name $pin]]} {
        set time [get_property $pin arrival_max_rise]
        lappend arrivals $time
        puts $report [format "%-44s %8.1f" [get_full_name $pin] $time]
    }
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $report [format "lane gates: %d, arrival %.1f to %.1f ps, spread %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]

# SRAM clocks
foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x128"} {
        puts $report [format "%-44s %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
}
close $report
puts [read [open $build/trunk.rpt]]
