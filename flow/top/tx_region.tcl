source [file join [file dirname [info script]] clock_sinks.tcl]

# clk_tx sinks
set tx_sinks [lmap iterm [clock_sinks [$block findNet clk_tx]] {$iterm getInst}]

# logic behind them
# The FIFO's write side and the read multiplexer over its entries lie
# between the clk_tx registers and the next registers. They go into the
# region too, so that of the entries' 1,544 outputs only the 193 read bits
# leave it.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}
set tx_cells [dict create]
foreach inst $tx_sinks {
    dict set tx_cells [$inst getName] $inst
}
set front $tx_sinks
while {[llength $front] > 0} {
    set front [lassign $front inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [is_register $cell] || [dict exists $tx_cells [$cell getName]]} {
                continue
            }
            dict set tx_cells [$cell getName] $cell
            lappend front $cell
        }
    }
}

# size
# The region takes the spine's middle rows below the bus's pins and leaves
# six rows free along each SRAM edge, where the SRAMs' own logic stands by
# their pins and the nets that cross the region find room for buffers. It
# holds its cells at the placement's density, which leaves the rest to the
# clk_tx tree, the bus's hold buffers and the repairs.
set tx_density 0.62
set tx_free_rows 6
set tx_area 0.0
dict for {name inst} $tx_cells {
    set master [$inst getMaster]
    set tx_area [expr {$tx_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tx_bottom [um [expr {$spine_bottom + $tx_free_rows * $row_height}]]
set tx_top [um [expr {$spine_top - $tx_free_rows * $row_height}]]
set tx_width [expr {ceil($tx_area / $tx_density / ($tx_top - $tx_bottom) / $site_width) * $site_width}]
set tx_box [list [snap_down [expr {$array_x - $tx_width / 2.0}] $site_width] $tx_bottom]
lappend tx_box [um [expr {[lindex $tx_box 0] + $tx_width}]] $tx_top

set region [odb::dbRegion_create $block clk_tx]
odb::dbBox_create $region {*}[lmap value $tx_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region clk_tx]
dict for {name inst} $tx_cells {
    $group addInst $inst
}
puts [format "region: clk_tx %.3f %.3f %.3f %.3f, %d sinks and %d cells of logic, %.0f um2 (%.0f%%)" \
    {*}$tx_box [llength $tx_sinks] [expr {[dict size $tx_cells] - [llength $tx_sinks]}] $tx_area \
    [expr {100.0 * $tx_area / ($tx_width * ($tx_top - $tx_bottom))}]]
