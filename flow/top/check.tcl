set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "check: FAIL $message"
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
puts [format "check: die %.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]
if {abs($width - 2.0 * $height) > 0.01} {
    fail "the die is not 2:1"
}

# macros
array unset lanes
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "pcc_lane"} {
        regexp {u_lane_([0-7])} $name -> lane
        set box [$inst getBBox]
        set lanes($lane) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        set wanted [expr {$lane < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $wanted} {
            fail "$name is [$inst getOrient], not $wanted"
        }
    } elseif {$master eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set pin [[$inst findITerm clk] getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set pins_low [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
        if {$pins_low != ($centre > $height / 2.0)} {
            fail "$name has its pins away from the spine"
        }
    }
}
if {[array size lanes] != 8} {
    fail "[array size lanes] lanes placed, 8 expected"
}

# channels
# the east column keeps a channel to the die's edge too, where the ring
# passes from lane 3 to lane 7
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set channel [expr {[lindex $lanes($east) 0] - [lindex $lanes($west) 2]}]
    puts [format "check: channel u_lane_%d to u_lane_%d %.3f um" $west $east $channel]
    if {$channel < 0.0 || $channel > 12.0} {
        fail "channel between u_lane_$west and u_lane_$east is $channel um"
    }
}
foreach lane {3 7} {
    set channel [expr {$width - [lindex $lanes($lane) 2]}]
    puts [format "check: channel u_lane_%d to the east edge %.3f um" $lane $channel]
    if {$channel < 4.0 || $channel > 12.0} {
        fail "channel between u_lane_$lane and the east edge is $channel um"
    }
}

# utilization over the rows
# unplaced cells count too, so that a floorplan shows where placement starts
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set inside 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$box xMin] >= [$rbox xMin] && [$box xMax] <= [$rbox xMax] && [$box yMin] == [$rbox yMin]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        incr outside
    }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "check: utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" $utilization $cell_area $row_area]
if {$outside > 0} {
    fail "$outside cells lie outside the placeable regions"
}
if {[info exists ::env(CHECK_UTILIZATION)]} {
    lassign $::env(CHECK_UTILIZATION) lowest highest
    if {$utilization < $lowest || $utilization > $highest} {
        fail [format "utilization is %.1f%%, outside %s to %s%%" $utilization $lowest $highest]
    }
}

# pin sides
set west_end [lindex $lanes(0) 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name reaches outside the die"
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(rx_|cancel_|ring_|clk_ring)} $name]} {
        set ok [expr {$x < 0.5}]
        set side "the west edge"
    } elseif {[regexp {^(ref_|clk_tx)} $name]} {
        set ok [expr {$y > $height - 0.5 && abs($x - $width / 2.0) < $width / 4.0}]
        set side "the middle of the north edge"
    } elseif {$name eq "clk_core"} {
        set ok [expr {$x < 10.0 && $y < 10.0}]
        set side "the southwest corner"
    } else {
        set ok [expr {$y < 0.5 && $x < $west_end}]
        set side "the south edge beside the west end"
    }
    if {!$ok} {
        fail "$name at $x $y is not on $side"
    }
}

# clk_tx region
# The sinks are traced from the clk_tx pin through buffers and the FIFO's
# entry gates, so a register that the region misses is found as well.
source [file join [file dirname [info script]] clock_sinks.tcl]
set region ""
foreach candidate [$block getRegions] {
    if {[$candidate getName] eq "clk_tx"} {
        set region $candidate
    }
}
set tx_pin [$block findBTerm clk_tx]
if {$region eq "" || [llength [$region getBoundaries]] != 1} {
    fail "the clk_tx region is missing or not one box"
} elseif {$tx_pin eq "NULL" || [$tx_pin getNet] eq "NULL"} {
    fail "the clk_tx pin or its net is missing"
} else {
    set box [lindex [$region getBoundaries] 0]
    set pin_box [$tx_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$pin_x < [$box xMin] || $pin_x > [$box xMax] || [$box yMax] > [$pin_box yMin]} {
        fail "the clk_tx region does not lie below the clk_tx pin"
    }
    set sinks [clock_sinks [$tx_pin getNet]]
    set gates 0
    set unplaced 0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr gates
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || \
            [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            fail [format "clk_tx sink %s/%s at %.3f %.3f is outside the clk_tx region" [$inst getName] \
                [[$iterm getMTerm] getName] [microns [$cell xMin]] [microns [$cell yMin]]]
        }
    }
    puts [format "check: clk_tx region %.3f %.3f %.3f %.3f, %d sinks traced from the pin, %d of them gates, %d not placed yet" \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [llength $sinks] $gates $unplaced]
    if {[llength $sinks] == 0} {
        fail "no sink of clk_tx found"
    }
}

if {[llength $failures] > 0} {
    error "check: [llength $failures] failures"
}
puts "check: floorplan rules met"
