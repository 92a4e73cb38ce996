source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(TOP_NETLIST)
link_design tusker_pcc
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, %.0f um2, %d rows, spine %d rows" \
    $die_width $die_height [expr {$die_width * $die_height}] $die_rows $spine_rows]

# lanes
for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane % 4}]
    if {$lane < 4} {
        place_macro -macro_name u_lane_$lane -orientation R0 \
            -location [list $lane_x($column) $north_lane_y]
    } else {
        place_macro -macro_name u_lane_$lane -orientation MX \
            -location [list $lane_x($column) $south_lane_y]
    }
}

# history SRAMs
# the pins lie on the LEF's west edge, which R90 turns to face south and R270
# to face north
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {u_hist_([0-7])} [$inst getName] -> lane]} {
        error "floorplan: SRAM [$inst getName] belongs to no lane"
    }
    set column [expr {$lane % 4}]
    if {$lane < 4} {
        place_macro -macro_name [$inst getName] -orientation R90 \
            -location [list $sram_x($column) $north_sram_y]
    } else {
        place_macro -macro_name [$inst getName] -orientation R270 \
            -location [list $sram_x($column) $south_sram_y]
    }
    lappend srams $inst
}

# SRAM pins on M4 and M5 tracks
# place_macro does not snap turned macros. The turned pins, squares of one
# M4 width 0.288 um apart, are reached only by V4 vias from M5, and the
# router needs each pin across an M5 and an M4 track, so each SRAM is moved
# by less than half a track in x and in y.
proc track_shift {position grid} {
    lassign $grid origin count step
    set offset [expr {($position - $origin) % $step}]
    expr {$offset > $step / 2 ? $step - $offset : -$offset}
}
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
foreach inst $srams {
    set pin [[$inst findITerm {addr_in[0]}] getBBox]
    set shift_x [track_shift [expr {([$pin xMin] + [$pin xMax]) / 2}] [$m5_grid getGridPatternX 0]]
    set shift_y [track_shift [expr {([$pin yMin] + [$pin yMax]) / 2}] [$m4_grid getGridPatternY 0]]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation [$inst getOrient] -exact \
        -location [list [expr {double([$box xMin] + $shift_x) / $dbu}] [expr {double([$box yMin] + $shift_y) / $dbu}]]
}
if {[llength $srams] != 8} {
    error "floorplan: [llength $srams] history SRAMs found, 8 expected"
}

# orientation check
foreach inst $srams {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set facing_south [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
    set north [expr {[$box yMin] > $spine_y * $dbu}]
    if {$facing_south != $north} {
        error "floorplan: the pins of [$inst getName] face away from the spine"
    }
}
# halos
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}

# rows
# rows are kept only in the spine, the west end and the west strip, so that
# no taps stand in the blocked parts
set site [[lindex [$block getRows] 0] getSite]
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach region $placeable {
        lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend spans [list $x0 $x1]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set merged {}
    foreach span $spans {
        if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    set site_dbu [$site getWidth]
    foreach span $merged {
        lassign $span x0 x1
        set sites [expr {($x1 - $x0) / $site_dbu}]
        odb::dbRow_create $block ROW_$row_index $site $x0 [$box yMin] [$row getOrient] HORIZONTAL \
            $sites $site_dbu
        incr row_index
    }
    odb::dbRow_destroy $row
}

# blockages
set closed [list \
    [list $strip_width 0.0 $die_width $west_end_bottom] \
    [list $west_end_right $west_end_bottom $die_width $spine_bottom] \
    [list $west_end_right $spine_top $die_width $west_end_top] \
    [list 0.0 $west_end_top $die_width $die_height]]
foreach region $closed {
    lassign $region x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region $region
    }
}
puts [format "placeable: %.0f um2 for %.0f um2 of cells (%.1f%%), west end %.3f x %.3f um" \
    $placeable_area $cell_area [expr {100.0 * $cell_area / $placeable_area}] \
    $west_end_right [expr {$west_end_top - $west_end_bottom}]]
puts [format "spares: budget %d groups of %.3f um2, %.1f um2; %.1f%% of the placeable rows with the cells" \
    $spare_groups $spare_group_area $spare_area [expr {100.0 * ($cell_area + $spare_area) / $placeable_area}]]

# layers
set_routing_layers -signal M2-M7 -clock M6-M7

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
source [file join [file dirname [info script]] pins.tcl]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# clk_tx region
source [file join [file dirname [info script]] tx_region.tcl]

# clock trunk
source [file join [file dirname [info script]] trunk.tcl]

write_db $build/floorplan.odb
write_def $build/floorplan.def
