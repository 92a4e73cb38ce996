source [file join [file dirname [info script]] netlists.tcl]
set mode $::env(FLAT_MODE)
set lane_spef $::env(LANE_FINAL_SPEF)
set top_spef $::env(TOP_FINAL_SPEF)
set sdc [file join [file dirname [info script]] .. sdc tusker_pcc_$mode.sdc]
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
foreach file [list $lane_spef $top_spef $sdc] {
    if {![file readable $file]} {
        error "flat: $file is missing"
    }
}

# parasitics
foreach lane {0 1 2 3 4 5 6 7} {
    read_spef -path u_lane_$lane $lane_spef
}
read_spef $top_spef
# Outputs that drive no load (spare adder outputs, SRAM bits above the
# 120 of a history word) have no wire and no parasitics, and are passed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation "\n"]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $second < $first} {
    error "flat: the parasitic annotation report was not understood"
}
regexp {^Found (\d+)} [lindex $lines $first] -> unannotated
regexp {^Found (\d+)} [lindex $lines $second] -> partial
set drivers [lmap line [lrange $lines $first+1 $second-1] {string trim $line}]
set drivers [lsearch -all -inline -not -exact $drivers ""]
if {[llength $drivers] != $unannotated} {
    error "flat: [llength $drivers] unannotated drivers listed, $unannotated counted"
}
set loaded {}
foreach name $drivers {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
        if {[llength $loaded] == 10} {
            break
        }
    }
}
if {[llength $loaded] + $partial > 0} {
    puts "flat: $unannotated drivers without parasitics, loads on [join $loaded {, }], $partial partly annotated: FAIL"
    error "flat: parasitics missing"
}
puts "flat: $unannotated drivers without parasitics, none with loads, $partial partly annotated"

# constraints
# The port budgets count from the mean arrival over every register of both
# levels. A load set after the parasitics is timed wrongly until they are
# read again, so the top's own are read a second time.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
