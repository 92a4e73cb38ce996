source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(LANE_NETLIST)
link_design pcc_lane
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

# outline
# The core is sized from the cell area as it will be after the scan swap,
# at 58% utilization and about 89 x 77 um.
set utilization 0.58
set aspect [expr {77.0 / 89.0}]
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set site_width 0.054
set row_height 0.270
# The width steps by 0.432 um (8 sites, 9 M5 tracks), so that the spine-edge
# pins stay on the top's M5 tracks in both orientations; the height steps by
# four rows.
set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set sites [expr {8 * int(ceil($core_width / $site_width / 8))}]
set rows [expr {int(ceil($cell_area / $utilization / ($sites * $site_width) / $row_height))}]
set rows [expr {4 * int(ceil($rows / 4.0))}]
set margin 1.08
set core_right [expr {$margin + $sites * $site_width}]
set core_top [expr {$margin + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $margin $margin $core_right $core_top]
puts [format "outline: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %d rows" \
    $cell_area [expr {$core_right - $margin}] [expr {$core_top - $margin}] \
    [expr {$core_right + $margin}] [expr {$core_top + $margin}] $rows]
source $platform/openRoad/make_tracks.tcl

# layers
set_routing_layers -signal M2-M5 -clock M2-M5

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# pins
# Everything but the ring faces the spine at the bottom edge, on M5. The ring
# enters on the west side and leaves on the east side, on M4.
set west_pins [get_ports {ring_in_*}]
set east_pins [get_ports {ring_out_*}]
set spine_pins {}
foreach port [get_ports *] {
    if {[lsearch -exact [concat $west_pins $east_pins] $port] < 0} {
        lappend spine_pins [get_full_name $port]
    }
}
set_io_pin_constraint -pin_names [lmap port $west_pins {get_full_name $port}] -region left:*
set_io_pin_constraint -pin_names [lmap port $east_pins {get_full_name $port}] -region right:*
set_io_pin_constraint -pin_names $spine_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $build/floorplan.odb
write_def $build/floorplan.def
