# tap of a place in x
# a register west of lane column 0 joins the west tap, any other the column
# it stands in, with each channel split at its middle
proc tap_at {x} {
    set block [ord::get_db_block]
    set lane_box [lmap lane {0 1 2 3} {[$block findInst u_lane_$lane] getBBox}]
    if {$x < [[lindex $lane_box 0] xMin]} {
        return west
    }
    for {set column 0} {$column < 3} {incr column} {
        if {$x < ([[lindex $lane_box $column] xMax] + [[lindex $lane_box [expr {$column + 1}]] xMin]) / 2} {
            return $column
        }
    }
    return 3
}
