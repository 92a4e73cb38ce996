proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# M7 pins
# each stands on an M7 track and inside the die, which a pin centred on the
# edge would leave by half its length
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set m7_pin {0.032 0.070}
set m7_inset [expr {[lindex $m7_pin 1] / 2.0}]

# clock of the core
set clock_x [expr {round($strip_width / 2.0 * $dbu)}]
set clock_x [expr {$clock_x - ($clock_x - $track_origin + $track_step / 2) % $track_step + $track_step / 2}]
place_pin -pin_name clk_core -layer M7 -pin_size $m7_pin \
    -location [list [expr {double($clock_x) / $dbu}] $m7_inset]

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
set pin_step [expr {4 * $track_step}]
set first [expr {round($array_x * $dbu) - [llength $reference] / 2 * $pin_step}]
set first [expr {$first - ($first - $track_origin) % $track_step}]
foreach name $reference {
    place_pin -pin_name $name -layer M7 -pin_size $m7_pin \
        -location [list [expr {double($first) / $dbu}] [expr {$die_height - $m7_inset}]]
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
