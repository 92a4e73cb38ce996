# sites
set strip_x [expr {$strip_width / 2.0}]
set west_end_x [um [expr {$west_end_right / 2.0}]]
set quarter_x(west) [um [expr {($column_x(0) + $column_x(1)) / 2.0}]]
set quarter_x(east) [um [expr {($column_x(2) + $column_x(3)) / 2.0}]]
set trunk_row_y [expr {$row_height * 5}]
set trunk_section 163.0

# trunk of clk_core: name, cell, driver, x, y
# the split is at the centre of the lane array, not of the die, and the
# repeaters are LVT, since RVT ones take 280 ps to the lane gates
set trunk [list \
    [list clk_port BUFx16f_ASAP7_75t_L {} $strip_x $trunk_row_y] \
    [list clk_trunk BUFx16f_ASAP7_75t_L clk_port [um [expr {$array_x - $trunk_section}]] $spine_y] \
    [list clk_split BUFx16f_ASAP7_75t_L clk_trunk $array_x $spine_y] \
    [list clk_quarter_west BUFx12f_ASAP7_75t_L clk_split $quarter_x(west) $spine_y] \
    [list clk_quarter_east BUFx12f_ASAP7_75t_L clk_split $quarter_x(east) $spine_y] \
    [list clk_tap_west BUFx12f_ASAP7_75t_L clk_trunk $west_end_x $spine_y]]
for {set column 0} {$column < 4} {incr column} {
    set quarter [expr {$column < 2 ? "clk_quarter_west" : "clk_quarter_east"}]
    lappend trunk [list clk_tap_$column BUFx12f_ASAP7_75t_L $quarter $column_x($column) $spine_y]
}

# local roots
# each chain's delay stands in for a lane gate and the lane's own tree; the
# west tap leaves the trunk two stages early and takes three more buffers
set local_stages(column) 5
set local_stages(west) 8
foreach tap {0 1 2 3 west} {
    set x [expr {$tap eq "west" ? $west_end_x : $column_x($tap)}]
    set driver clk_tap_$tap
    set stages [expr {$tap eq "west" ? $local_stages(west) : $local_stages(column)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clk_local_${tap}_$stage
        lappend trunk [list $name BUFx4_ASAP7_75t_R $driver [um [expr {$x + 2.0 + 1.2 * $stage}]] \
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
# double width would be an even multiple of the minimum width, which the
# deck forbids on M6 and M7, so the trunk takes the next legal width
set trunk_width 0.160
set trunk_spacing 0.064
