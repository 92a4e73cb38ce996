source [file join [file dirname [info script]] .. chip flat.tcl]
set out [open $::env(LIBERTY_FLAT) w]

# a few port arcs of the top
# An input's setup and hold follow from its slack and its delay outside,
# an output's clock to output is its arrival.
set uncertainty [dict create \
    clk_core {setup 27 hold 8} clk_tx {setup 55 hold 8} clk_ring {setup 55 hold 8}]
set period [dict create clk_core 909 clk_tx 1818 clk_ring 5000]
foreach {port clock} {rx_i[0] clk_core rx_valid clk_core ref_data[0] clk_tx ring_in_data[0] clk_ring \
        cancel_i[0] clk_core ring_out_data[0] clk_ring} {
    set pin [get_ports $port]
    set clock_slew [get_property [get_ports $clock] slew_max_rise]
    if {[get_property $pin direction] eq "input"} {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            set setup [expr {[dict get $period $clock] - [dict get $uncertainty $clock setup] \
                - [get_property $pin arrival_max_$edge] - [get_property $pin slack_max_$edge]}]
            set hold [expr {[get_property $pin arrival_min_$edge] - [get_property $pin slack_min_$edge] \
                - [dict get $uncertainty $clock hold]}]
            puts $out [format "setup %s %s %s %.3f %.3f %.3f" $port $clock $edge $slew $clock_slew $setup]
            puts $out [format "hold %s %s %s %.3f %.3f %.3f" $port $clock $edge $slew $clock_slew $hold]
        }
    } else {
        # the load of the top's constraints
        set load 4.0
        foreach edge {rise fall} {
            puts $out [format "output %s %s %s %.3f %.3f %.3f %.3f" $port $clock $edge $clock_slew $load \
                [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]]
        }
    }
}

# insertion of clk_core to every register of both levels
# The model's clock tree paths reach into the lanes through the lane's own
# view, so the top's registers alone are not their measure.
set clock_slew [get_property [get_ports clk_core] slew_max_rise]
set early {}
set late {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
}
puts $out [format "insertion all %d %.3f %.3f %.3f" [llength $late] $clock_slew \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
close $out
puts "liberty-flat: [file tail $::env(LIBERTY_FLAT)] written"
