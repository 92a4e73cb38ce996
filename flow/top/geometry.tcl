set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    expr {round($value * 1000.0) / 1000.0}
}

proc rows_of {length} {
    expr {int(ceil($length / 0.27 - 1e-6))}
}

proc snap_down {value step} {
    um [expr {floor($value / $step + 1e-6) * $step}]
}

# grids
# lanes sit on a 0.432 um step, the least common multiple of the site width
# and the M5 pitch, so that their pins stay on the top's M5 tracks; a die
# height on a 1.08 um step gives a 2:1 die whose width is on that step too
set site_width 0.054
set row_height 0.27
set lane_step 0.432
set height_step 1.08

# blocks
set lane_master [[ord::get_db] findMaster pcc_lane]
set lane_width [um [expr {[$lane_master getWidth] / double($dbu)}]]
set lane_height [um [expr {[$lane_master getHeight] / double($dbu)}]]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_length [um [expr {[$sram_master getHeight] / double($dbu)}]]
set sram_depth [um [expr {[$sram_master getWidth] / double($dbu)}]]

# margins
set channel 4.32
set halo_rows 8
set halo [um [expr {$halo_rows * $row_height}]]
set min_spine_rows 37
set strip_width 5.4
set utilization 0.52

# north-south and east-west
# the west end takes the width that the 2:1 outline leaves, and the spine
# grows past 37 rows (10 um) only where that would be under 30 um; one
# channel stays free east of the last column for the ring's hop between its
# lanes
set min_west_end 30.0
set lane_rows [rows_of $lane_height]
set sram_rows [rows_of $sram_depth]
set side_rows [expr {$lane_rows + $halo_rows + $sram_rows + $halo_rows}]
set lane_slot [um [expr {ceil($lane_width / $lane_step - 1e-6) * $lane_step}]]
set spine_rows $min_spine_rows
while {1} {
    set die_rows [expr {2 * $side_rows + $spine_rows}]
    set die_height [um [expr {$die_rows * $row_height}]]
    set die_width [um [expr {2.0 * $die_height}]]
    set west_end_right [snap_down [expr {$die_width - 4 * $lane_slot - 4 * $channel - $halo}] $site_width]
    if {$die_rows % 4 == 0 && $west_end_right >= $min_west_end} {
        break
    }
    incr spine_rows
}
set spine_bottom [um [expr {$side_rows * $row_height}]]
set spine_top [um [expr {($side_rows + $spine_rows) * $row_height}]]
set spine_y [um [expr {($spine_bottom + $spine_top) / 2.0}]]
set south_lane_y 0.0
set north_lane_y [um [expr {$die_height - $lane_height}]]
set south_sram_y [um [expr {$spine_bottom - $halo - $sram_depth}]]
set north_sram_y [um [expr {$spine_top + $halo}]]
for {set column 0} {$column < 4} {incr column} {
    set lane_x($column) [um [expr {$die_width - (4 - $column) * $lane_slot - (4 - $column) * $channel}]]
    set column_x($column) [um [expr {$lane_x($column) + $lane_width / 2.0}]]
    set sram_x($column) [snap_down [expr {$column_x($column) - $sram_length / 2.0}] 0.048]
}
set array_x [um [expr {($lane_x(0) + $lane_x(3) + $lane_slot) / 2.0}]]

# west end height
# the west end grows north and south of the spine until the three regions
# hold the top's cells, counted as scan flops, at the planned utilization
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# The spare groups count in the utilization too (Tusker-PCC specification,
# Spare cells): as many as the cover of the placeable rows needs at the
# plan's reach, and the plan's reserve for the clusters and the clk_tx
# region. The west end is sized again until that count holds.
source [file join [file dirname [info script]] .. spares sites.tcl]
set spare_group_area [spare_group_area]
set spare_groups 0
set spare_area 0.0
for {set pass 0} {1} {incr pass} {
    set spine_area [expr {($die_width - $west_end_right) * ($spine_top - $spine_bottom)}]
    set west_area [expr {($cell_area + $spare_area) / $utilization - $spine_area}]
    # west end of height h plus the strip below it: w * h + s * (y - h / 2) = area
    set west_end_height [expr {($west_area - $strip_width * $spine_y) / ($west_end_right - $strip_width / 2.0)}]
    set west_end_rows [expr {max($spine_rows, 2 * int(ceil($west_end_height / $row_height / 2.0)))}]
    if {($west_end_rows - $spine_rows) % 2 != 0} {
        incr west_end_rows
    }
    set west_end_bottom [um [expr {$spine_bottom - ($west_end_rows - $spine_rows) / 2 * $row_height}]]
    set west_end_top [um [expr {$spine_top + ($west_end_rows - $spine_rows) / 2 * $row_height}]]
    if {$west_end_bottom < $halo || $west_end_top > $die_height - $halo} {
        error "geometry: $cell_area um2 of cells and $spare_area um2 of spares do not fit the west end at $utilization"
    }

    # placeable regions
    set placeable [list \
        [list 0.0 $spine_bottom $die_width $spine_top] \
        [list 0.0 $west_end_bottom $west_end_right $west_end_top] \
        [list 0.0 0.0 $strip_width $west_end_bottom]]
    set placeable_area [expr {$spine_area + $west_end_right * ($west_end_top - $west_end_bottom) \
        + $strip_width * $west_end_bottom}]

    # rows of the placeable regions, as the floorplan makes them
    set spare_rows {}
    for {set row_y 0.0} {$row_y + $row_height <= $die_height + 1e-6} {set row_y [um [expr {$row_y + $row_height}]]} {
        set spans {}
        foreach region $placeable {
            lassign $region x0 y0 x1 y1
            if {$row_y >= $y0 - 1e-6 && $row_y + $row_height <= $y1 + 1e-6} {
                lappend spans [list $x0 $x1]
            }
        }
        set x_right -1.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 <= $x_right} {
                lset spare_rows end 2 [expr {max($x_right, $x1)}]
                set x_right [expr {max($x_right, $x1)}]
            } else {
                lappend spare_rows [list $x0 $row_y $x1 [expr {$row_y + $row_height}]]
                set x_right $x1
            }
        }
    }
    set spare_radius [expr {$spare_reach(top) - $spare_margin}]
    set needed [expr {[llength [spare_cover [spare_samples $spare_rows $spare_step {}] $spare_radius \
        $spare_radius {}]] + $spare_reserve(top)}]
    if {$needed == $spare_groups} {
        break
    }
    if {$pass == 5} {
        error "geometry: the spare groups do not settle ($spare_groups, then $needed)"
    }
    set spare_groups $needed
    set spare_area [expr {$spare_groups * $spare_group_area}]
}
