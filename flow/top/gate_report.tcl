source [file join [file dirname [info script]] clock_sinks.tcl]

# gates of clk_core
# every gate of the top but the lane gates and the FIFO's entry gates on
# clk_tx, with its place, the late arrival of clk_core at its clock pin and
# the worst setup and hold slack of its enable
set block [ord::get_db_block]
set tx_gates [lmap iterm [clock_sinks [$block findNet clk_tx]] {[$iterm getInst] getName}]
set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_gate_[0-7]\.} $name] && $name ni $tx_gates} {
        lappend gates $inst
    }
}
if {[llength $gates] != 34} {
    error "gate report: [llength $gates] gates of clk_core found, 34 expected"
}

proc late_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "gate report: no arrival of clk_core at [get_full_name $pin] at the $corner corner"
    }
    return $late
}

proc enable_slack {pin delay corner} {
    # Unsorted, the paths come group by group, and an enable that a reset
    # port also reaches gave its path delay group's path first.
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
        error "gate report: the enable at [get_full_name $pin] is not timed"
    }
    get_property $path slack
}

set lines [list [format "%-44s %8s %8s %8s %8s %8s %8s" gate x y "clock SS" "clock FF" "setup SS" "hold FF"]]
set worst_setup ""
set worst_hold ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    lassign [$inst getLocation] x y
    set clock [get_pins $name/CLK]
    set enable [get_pins $name/ENA]
    set setup [enable_slack $enable max slow]
    set hold [enable_slack $enable min fast]
    lappend lines [format "%-44s %8.3f %8.3f %8.1f %8.1f %8.1f %8.1f" [string map {\\ {}} [$inst getName]] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [late_arrival $clock slow] [late_arrival $clock fast] $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
}
set report [open $build/gates.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts [format "gates: %d gates of clk_core, enables worst setup %.1f ps, worst hold %.1f ps" \
    [llength $gates] $worst_setup $worst_hold]
