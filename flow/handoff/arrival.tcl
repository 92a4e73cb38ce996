source [file join [file dirname [info script]] libraries.tcl]

# The mean leaves the lanes and SRAMs out only where the session holds the
# layout and can tell a macro, so the arrivals are read on the routed DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(HANDOFF_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $views/$level/$level.spef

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
