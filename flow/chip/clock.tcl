source [file join [file dirname [info script]] flat.tcl]
set reports $build/clock_${corner}_$mode
file mkdir $reports
set failures 0

proc judge {figure value limit text} {
    global failures
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "clock: %s %.1f ps, %s, limit %g ps: %s" $figure $value $text $limit $verdict]
}

# sinks of clk_core
# The SRAMs have no register group in their view, so their clock pins are
# found by cell name. Gated branches, the lanes' included, count with the
# rest. The clock gates themselves are no sinks.
set sinks [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
set falling [all_registers -fall_clock clk_core -edge_triggered -clock_pins]
if {[llength $falling] > 0} {
    error "clock: [llength $falling] falling-edge sinks of clk_core are not measured"
}
set srams 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
    lappend sinks [get_pins [get_full_name $inst]/clk]
    incr srams
}
if {$srams != 8} {
    error "clock: $srams SRAMs found, 8 expected"
}

# late arrivals
set report [open $reports/sinks.txt w]
set arrivals {}
set counts [dict create]
foreach pin $sinks {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        error "clock: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $time [get_full_name $pin]]
    puts $report [format "%8.1f %s" $time [get_full_name $pin]]
    if {[regexp {^(u_lane_[0-7])/} [get_full_name $pin] -> level]} {
        dict incr counts $level
    } else {
        dict incr counts top
    }
}
close $report
if {[dict size $counts] != 9} {
    error "clock: sinks found in [dict keys $counts], the top and eight lanes expected"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin

# insertion and skew
judge insertion $latest 595 "at $latest_pin, [llength $arrivals] sinks"
judge skew [expr {$latest - $earliest}] 100 [format "latest less earliest, %.1f ps at %s" $earliest $earliest_pin]

# lane gates
set gates {}
foreach lane {0 1 2 3 4 5 6 7} {
    set pin [get_pins -quiet u_gate_$lane.*u_icg/CLK]
    if {[llength $pin] != 1} {
        error "clock: the clock pin of lane gate $lane is missing"
    }
    lappend gates [get_property $pin arrival_max_rise]
}
set first [tcl::mathfunc::min {*}$gates]
set last [tcl::mathfunc::max {*}$gates]
puts "clock: lane gates [join [lmap time $gates {format %.1f $time}] {, }] ps"
judge "lane gate spread" [expr {$last - $first}] 30 [format "%.1f to %.1f ps" $first $last]

# skew between launching and capturing sinks
report_clock_skew -clock clk_core -digits 1 > $reports/path_skew.txt
report_clock_skew -clock clk_core -hold -digits 1 >> $reports/path_skew.txt

if {$failures > 0} {
    exit 1
}
