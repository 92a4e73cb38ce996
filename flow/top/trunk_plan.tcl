# sites
set strip_x [expr {$strip_width / 2.0}]
set west_end_x [um [expr {$west_end_right / 2.0}]]
set quarter_x(west) [um [expr {($column_x(0) + $column_x(1)) / 2.0}]]
set quarter_x(east) [um [expr {($column_x(2) + $column_x(3)) / 2.0}]]
set trunk_row_y [expr {$row_height * 5}]
# the spine's centre line carries a pair of M6 supply straps, so the trunk
# runs half a strap pitch north of it, where M6 is free
set trunk_y [um [expr {$spine_y + 2.7}]]
set trunk_section 163.0

# The section into the split and the west branch run half a strap pitch
# south of the centre line. On the north line they overlapped the west
# quarter's wire, and the router pushed that onto M4, M7 and the SRAM row.
set feed_y [um [expr {$spine_y - 2.7}]]

# trunk of clk_core: name, cell, driver, x, y
# The split is at the centre of the lane array, not of the die, and the
# repeaters are LVT, since RVT ones take 280 ps to the lane gates. The west
# end's branch leaves the split beside the west quarter and has a repeater of
# the quarters' kind, so that it holds the same cells and about the same wire
# as a column's branch, and follows the columns at every corner.
set trunk [list \
    [list clk_port BUFx16f_ASAP7_75t_L {} $strip_x $trunk_row_y] \
    [list clk_trunk BUFx16f_ASAP7_75t_L clk_port [um [expr {$array_x - $trunk_section}]] $feed_y] \
    [list clk_split BUFx16f_ASAP7_75t_L clk_trunk $array_x $trunk_y] \
    [list clk_quarter_west BUFx12f_ASAP7_75t_L clk_split $quarter_x(west) $trunk_y] \
    [list clk_quarter_east BUFx12f_ASAP7_75t_L clk_split $quarter_x(east) $trunk_y] \
    [list clk_branch_west BUFx12f_ASAP7_75t_L clk_split $quarter_x(west) $feed_y] \
    [list clk_tap_west BUFx12f_ASAP7_75t_L clk_branch_west $west_end_x $feed_y]]
for {set column 0} {$column < 4} {incr column} {
    set quarter [expr {$column < 2 ? "clk_quarter_west" : "clk_quarter_east"}]
    lappend trunk [list clk_tap_$column BUFx12f_ASAP7_75t_L $quarter $column_x($column) $trunk_y]
}

# local roots
# The chain and the leaf tree below it stand in for a lane gate, its wire and
# the lane's own tree, and the chain's cells set the mean arrival at the top's
# registers on that of the lane flops, which the port budgets assume. Five
# BUFx4 put it 57 ps after the lane flops and three put it 11 ps before.
set local_cells {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_R}
foreach tap {0 1 2 3 west} {
    set x [expr {$tap eq "west" ? $west_end_x : $column_x($tap)}]
    set driver clk_tap_$tap
    for {set stage 0} {$stage < [llength $local_cells]} {incr stage} {
        set name clk_local_${tap}_$stage
        lappend trunk [list $name [lindex $local_cells $stage] $driver [um [expr {$x + 2.0 + 1.2 * $stage}]] \
            [um [expr {$spine_y - $row_height}]]]
        set driver $name
    }
    set local_root($tap) $driver
}

# lane gates
for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane % 4}]
    if {$lane < 4} {
        set gate_y [um [expr {$spine_top - 2 * $row_height}]]
    } else {
        set gate_y [um [expr {$spine_bottom + $row_height}]]
    }
    set gate_site($lane) [list [um [expr {$column_x($column) - 1.5}]] $gate_y]
}

# trunk wires
# Double width would be an even multiple of the minimum width, which the
# deck forbids on M6 and M7, so the trunk takes the next legal width. At
# that width the layers' spacing table already asks 0.072 um, over twice the
# minimum, so the rule keeps the layer's own spacing: a doubled value there
# only made global routing count more tracks than M6 has beside the straps
# and give the trunk up to M4.
set trunk_width 0.160
set trunk_spacing 0.032
