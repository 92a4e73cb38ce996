source [file join [file dirname [info script]] libraries.tcl]

# design
read_verilog $views/$level/$level.v
link_design $level
read_spef $views/$level/$level.spef

# the hand-off constraints, with the checks that sign-off turns on
read_sdc $::env(HANDOFF_SDC)
read_spef $views/$level/$level.spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst slack of every endpoint on a path from or to a port
set out [open $::env(HANDOFF_SLACKS) w]
foreach side {max min} {
    foreach from {1 0} {
        set ports [expr {$from ? [all_inputs] : [all_outputs]}]
        set option [expr {$from ? "-from" : "-to"}]
        foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            puts $out [format "slack %s %s %s %.6f" $side [get_full_name [$end pin]] \
                [get_full_name [get_property $end startpoint]] [expr {[$end slack] * 1e9}]]
        }
    }
}
close $out
