# nets of the reference bus
# from each ref_* port through its buffers to the capture register
proc reference_bus_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match ref_* [$bterm getName]]} {
            continue
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            lappend found [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
    }
    return $found
}
