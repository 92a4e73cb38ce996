source [file join [file dirname [info script]] read.tcl]

# the committed constraints, with the mean arrival that sign-off's helper finds
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $views/$level/$level.spef

# each clock's reference register and its arrival there
set written [file join $::env(HANDOFF_WORK) effective.sdc]
write_sdc -no_timestamp $written
set source [open $written]
set references {}
foreach line [split [read $source] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> direction clock pin]} {
        dict set references $clock $pin 1
    }
}
close $source

set out [open $::env(HANDOFF_ARRIVAL) w]
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock counts from [dict size $pins] reference registers"
    }
    set pin [lindex [dict keys $pins] 0]
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    puts $out [format "arrival %s %s %.3f %.3f %.3f" $clock $pin [mean_clock_arrival $clock] $early $late]
}
close $out
