source [file join [file dirname [info script]] corner.tcl]
set side $::env(REHEARSAL_SIDE)

# endpoints of the rebuilt paths
# The base is read at the registers that the change feeds and at the flop
# that the spare flop stands in for, the change at the same registers and
# at the spare flop.
source $::env(REHEARSAL_PATCH)
set endpoints {}
set flops {}
foreach connect $rehearsal_connects {
    lappend endpoints "[lindex $connect 0]/[lindex $connect 1]"
}
foreach cell $rehearsal_cells {
    lassign $cell name master replaced
    if {$replaced ne ""} {
        lappend flops [expr {$side eq "base" ? $replaced : $name}]
    }
}
foreach flop $flops {
    lappend endpoints $flop/D
}
proc pin_object {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
}
proc slack {paths} {
    if {[llength $paths] == 0} {
        puts "timing: no timed path"
        exit 1
    }
    get_property [lindex $paths 0] slack
}

set worst_setup 1e9
set worst_hold 1e9
foreach pin $endpoints {
    set setup [slack [find_timing_paths -path_delay max -sort_by_slack -to [pin_object $pin]]]
    set hold [slack [find_timing_paths -path_delay min -sort_by_slack -to [pin_object $pin]]]
    puts [format "timing %s %s: to %s setup %.1f ps, hold %.1f ps" $side $corner $pin $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
foreach flop $flops {
    set setup [slack [find_timing_paths -path_delay max -sort_by_slack -from [pin_object $flop/CLK]]]
    set hold [slack [find_timing_paths -path_delay min -sort_by_slack -from [pin_object $flop/CLK]]]
    puts [format "timing %s %s: from %s setup %.1f ps, hold %.1f ps" $side $corner $flop $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
puts [format "timing %s %s: rebuilt paths worst setup %.1f ps, worst hold %.1f ps" \
    $side $corner $worst_setup $worst_hold]
puts [format "timing %s %s: design setup WNS %.1f ps, hold WNS %.1f ps" $side $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

set reports [file join [file dirname $::env(REHEARSAL_PATCH)] reports rehearsal]
file mkdir $reports
set pins [lmap pin $endpoints {pin_object $pin}]
report_checks -path_delay max -sort_by_slack -to $pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${side}_${corner}_setup.txt
report_checks -path_delay min -sort_by_slack -to $pins -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/${side}_${corner}_hold.txt
