# clock pins reached from a net
# The trace passes through buffers and inverters of a tree and, unless told
# not to, through clock gates, whose own clock pins count as sinks too. Every
# other input on the way is a sink.
proc clock_sinks {net {through_gates 1}} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
            continue
        }
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
                continue
            }
            lappend sinks $iterm
            if {$through_gates && [string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $sinks
}
