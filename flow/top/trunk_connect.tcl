set block [ord::get_db_block]

source [file join [file dirname [info script]] taps.tcl]

# chains
foreach tap {0 1 2 3 west} {
    set stage 0
    while {[$block findInst clk_local_${tap}_[expr {$stage + 1}]] ne "NULL"} {
        incr stage
    }
    set local_root($tap) clk_local_${tap}_$stage
    set joined($tap) 0
}

# registers to their column's chain
foreach iterm [[$block findNet clk_split_net] getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_* [$inst getName]] || [$iterm isOutputSignal]} {
        continue
    }
    set tap [tap_at [lindex [$inst getLocation] 0]]
    $iterm disconnect
    $iterm connect [[[$block findInst $local_root($tap)] findITerm Y] getNet]
    incr joined($tap)
}
puts [format "trunk: registers per local root: west %d, columns %d %d %d %d" \
    $joined(west) $joined(0) $joined(1) $joined(2) $joined(3)]

# the nets that clock tree synthesis builds
set leaf_nets [lmap tap {0 1 2 3 west} {[[[$block findInst $local_root($tap)] findITerm Y] getNet] getName}]
puts "trunk: leaf nets $leaf_nets"
