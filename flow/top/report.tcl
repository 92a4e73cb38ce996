# timing, ideal clocks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $build/place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/place_paths.rpt

# threshold voltages
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
puts [format "cells: %d, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
