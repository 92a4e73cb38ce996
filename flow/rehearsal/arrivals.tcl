source [file join [file dirname [info script]] corner.tcl]

# latest arrival at the driver of every signal net, for the cone mapping
set block [ord::get_db_block]
set out [open $::env(REHEARSAL_ARRIVALS) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
        }
    }
    if {$driver eq ""} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $driver]]
    }
    if {$pin eq ""} {
        continue
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival ne "" && [string is double $arrival] && abs($arrival) < 1e6} {
        puts $out "[$net getName] $arrival"
        incr count
    }
}
close $out
puts "arrivals: $count nets at $corner"
