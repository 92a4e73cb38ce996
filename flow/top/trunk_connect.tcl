set block [ord::get_db_block]

# column bounds
# a register west of lane column 0 joins the west tap, any other the column
# it stands in, with each channel split at its middle
set lane_box [lmap lane {0 1 2 3} {[$block findInst u_lane_$lane] getBBox}]
set west_bound [[lindex $lane_box 0] xMin]
set bounds {}
for {set column 0} {$column < 3} {incr column} {
    lappend bounds [expr {([[lindex $lane_box $column] xMax] + [[lindex $lane_box [expr {$column + 1}]] xMin]) / 2}]
}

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
    set x [lindex [$inst getLocation] 0]
    if {$x < $west_bound} {
        set tap west
    } else {
        set tap 3
        for {set column 0} {$column < 3} {incr column} {
            if {$x < [lindex $bounds $column]} {
                set tap $column
                break
            }
        }
    }
    $iterm disconnect
    $iterm connect [[[$block findInst $local_root($tap)] findITerm Y] getNet]
    incr joined($tap)
}
puts [format "trunk: registers per local root: west %d, columns %d %d %d %d" \
    $joined(west) $joined(0) $joined(1) $joined(2) $joined(3)]

# the nets that clock tree synthesis builds
set leaf_nets [lmap tap {0 1 2 3 west} {[[[$block findInst $local_root($tap)] findITerm Y] getNet] getName}]
puts "trunk: leaf nets $leaf_nets"
