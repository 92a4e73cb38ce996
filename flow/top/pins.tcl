proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# clock of the core
place_pin -pin_name clk_core -layer M7 -location [list [expr {$strip_width / 2.0}] 0]

# reference bus
# M7 only, since the pins stand over the north lanes
set reference {}
for {set bit 0} {$bit < 96} {incr bit} {
    lappend reference "ref_data\[$bit\]"
}
lappend reference clk_tx ref_valid
for {set bit 96} {$bit < 192} {incr bit} {
    lappend reference "ref_data\[$bit\]"
}
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set pin_step [expr {4 * $track_step}]
set first [expr {round($array_x * $dbu) - [llength $reference] / 2 * $pin_step}]
set first [expr {$first - ($first - $track_origin) % $track_step}]
foreach name $reference {
    place_pin -pin_name $name -layer M7 -location [list [expr {double($first) / $dbu}] $die_height]
    incr first $pin_step
}

# west edge
set west [port_names {rx_* cancel_* ring_* clk_ring}]
set_io_pin_constraint -pin_names $west -region left:$south_sram_y-[expr {$north_sram_y + $sram_depth}]

# south edge near the west end
set south [port_names {rst_*_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$strip_width + 1.0}]-$west_end_right

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude right:*
