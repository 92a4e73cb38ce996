# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# a column pitch that is a multiple of half the M9 pitch, with the straps set
# from the first column, puts two straps of each bump's own net under its
# 16 um pad, 2 and 6 um from its centre
set bump_pitch_x 44.0
set bump_pitch_y 40.0
set bump_pad 16.0
set columns [expr {int($die_width / $bump_pitch_x)}]
set bump_rows [expr {int($die_height / $bump_pitch_y)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch_x) / 2.0}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch_y) / 2.0}]
set strap_offset [um [expr {fmod($first_x - 2.0, 8.0)}]]

# core grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $strap_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $strap_offset

# vias
# cuts above M5 follow the rule deck, not the technology LEF: V6 and V7 need
# 45 nm between cuts, and V8 arrays a 0.114 um pitch to stream cleanly
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
define_pdn_grid -macro -cells pcc_lane -name lanes -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# history SRAMs
# the M4 supply pins run north-south once the SRAM is turned, so they are
# taken straight up to the M6 straps
define_pdn_grid -macro -cells fakeram_256x128 -name srams -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M6}

pdngen -dont_add_pins -failed_via_report $build/pdn_failed_vias.rpt

# bump pins
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps($name) {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
                lappend straps($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set terms($name) [$block findBTerm $name]
    if {$terms($name) eq "NULL"} {
        set terms($name) [odb::dbBTerm_create $net $name]
        $terms($name) setIoType INOUT
        $terms($name) setSigType [$net getSigType]
    }
    set sources($name) {}
}
set half_pad [expr {round($bump_pad / 2.0 * $dbu)}]
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {round(($first_x + $column * $bump_pitch_x) * $dbu)}]
        set y [expr {round(($first_y + $row * $bump_pitch_y) * $dbu)}]
        set under 0
        foreach strap $straps($name) {
            lassign $strap x0 y0 x1 y1
            if {$x1 <= $x - $half_pad || $x0 >= $x + $half_pad || $y0 > $y - $half_pad || $y1 < $y + $half_pad} {
                continue
            }
            set pin [odb::dbBPin_create $terms($name)]
            odb::dbBox_create $pin $m9 $x0 [expr {$y - $half_pad}] $x1 [expr {$y + $half_pad}]
            $pin setPlacementStatus FIRM
            set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
            foreach step {-0.75 0 0.75} {
                lappend sources($name) [format {["M9", %.3f, %.3f]} $centre \
                    [expr {($y + $step * $half_pad) / double($dbu)}]]
            }
            incr under
        }
        if {$under != 2} {
            error "pdn: the $name bump at [expr {$x / $dbu}] [expr {$y / $dbu}] covers $under straps"
        }
    }
}

# sources for the drop analysis
set toml [open $build/power_sources.toml w]
puts $toml "\[power\]"
foreach name {VDD VSS} {
    puts $toml "sources.$name = \[[join $sources($name) {, }]\]"
}
close $toml
puts [format "bumps: %d x %d, %d VDD and %d VSS source points" \
    $columns $bump_rows [expr {[llength $sources(VDD)]}] [expr {[llength $sources(VSS)]}]]
