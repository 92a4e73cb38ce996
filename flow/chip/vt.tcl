source [file join [file dirname [info script]] netlists.tcl]

# cells by level
# Only cells with a timing view count. Fillers and taps have none and leak
# nothing, and the SRAMs are macros.
set threshold [dict create]
set counts [dict create]
foreach level {top chip u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7} {
    dict set counts "$level cells" 0
    dict set counts "$level slvt" 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell [$master getName]
    if {![dict exists $threshold $cell]} {
        if {[llength [get_lib_cells -quiet */$cell]] == 0} {
            dict set threshold $cell none
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
            dict set threshold $cell $vt
        } else {
            error "vt: no threshold voltage in the name of $cell"
        }
    }
    set vt [dict get $threshold $cell]
    if {$vt eq "none"} {
        continue
    }
    set level top
    regexp {^(u_lane_[0-7])/} [$inst getName] -> level
    dict incr counts "$level cells"
    dict incr counts "chip cells"
    if {$vt eq "SL"} {
        dict incr counts "$level slvt"
        dict incr counts "chip slvt"
    }
}

# shares
# The eight lanes are copies of one netlist, so the lane's line stands for
# all of them once their counts agree.
set failures 0
proc share {label level} {
    global counts failures
    set cells [dict get $counts "$level cells"]
    set slvt [dict get $counts "$level slvt"]
    if {$cells == 0} {
        error "vt: no cells counted for $label"
    }
    set percent [expr {100.0 * $slvt / $cells}]
    set verdict [expr {$percent <= 32.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "vt: %s %d SLVT of %d cells, %.1f%%, limit 32%%: %s" $label $slvt $cells $percent $verdict]
}
foreach lane {1 2 3 4 5 6 7} {
    foreach key {cells slvt} {
        if {[dict get $counts "u_lane_$lane $key"] != [dict get $counts "u_lane_0 $key"]} {
            error "vt: u_lane_$lane differs from u_lane_0 in $key"
        }
    }
}
share "lane (each of 8)" u_lane_0
share "top's own" top
share "chip" chip

if {$failures > 0} {
    exit 1
}
