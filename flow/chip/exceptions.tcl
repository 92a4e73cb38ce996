source [file join [file dirname [info script]] flat.tcl]
set out [open $::env(EXCEPTION_ENDPOINTS) w]

# endpoints of the paths that each exception of the constraints matches
# A hold false path removes the paths it names, so its endpoints are read
# from the setup paths between the same points.
proc endpoints {args} {
    set found {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        dict set found [get_full_name [$path pin]] 1
    }
    return [dict keys $found]
}

set all {}
set by_unit {}
set resets {rst_core_n rst_tx_n rst_ring_n}
set crossings {{clk_tx clk_core} {clk_core clk_tx} {clk_ring clk_core} {clk_core clk_ring}}
if {$mode eq "func"} {
    foreach port $resets {
        set ends [endpoints -from [get_ports $port]]
        puts $out "exception $mode max_delay_from_$port [llength $ends]"
        lappend all {*}$ends
    }
} else {
    set ends [endpoints -from [get_ports $resets]]
    puts $out "exception $mode max_delay_from_resets [llength $ends]"
    lappend all {*}$ends
}
set ends [endpoints -from [get_ports $resets]]
puts $out "exception $mode hold_false_from_resets [llength $ends]"
foreach end $ends {
    dict incr by_unit "resets [lindex [split $end ./] 0]"
}
foreach pair $crossings {
    lassign $pair from to
    set ends [endpoints -from [get_clocks $from] -to [get_clocks $to]]
    puts $out "exception $mode max_delay_${from}_to_$to [llength $ends]"
    puts $out "exception $mode hold_false_${from}_to_$to [llength $ends]"
    foreach end $ends {
        dict incr by_unit "$from-$to [lindex [split $end ./] 0]"
    }
    lappend all {*}$ends
}
puts $out "union $mode [llength [lsort -unique $all]]"

# where the crossings end, by instance of the top
dict for {key count} $by_unit {
    puts $out "unit $mode $key $count"
}
close $out
puts "exceptions: [file tail $::env(EXCEPTION_ENDPOINTS)] written"
