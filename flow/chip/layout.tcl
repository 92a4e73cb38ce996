set platform $::env(PLATFORM_DIR)
set build $::env(CHIP_BUILD)
set level $::env(LAYOUT_LEVEL)
set def $::env(LAYOUT_DEF)
file mkdir $build
if {$level ni {lane top}} {
    error "layout: level $level is neither lane nor top"
}
if {![file readable $def]} {
    error "layout: $def is missing"
}

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "top"} {
    read_lef $::env(LANE_LEF)
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# standard cells
# Taps count, fillers do not.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
}
if {$cells == 0} {
    error "layout: no standard cells in $def"
}

# utilization
# A lane places over its whole core. The top places only where no placement
# blockage lies, in the spine, the west end and the west strip.
if {$level eq "lane"} {
    set core [$block getCoreArea]
    set region_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set region "the core"
    set start 58
} else {
    set die [$block getDieArea]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] == 0} {
        error "layout: the top has no placement blockages"
    }
    set xs [list [$die xMin] [$die xMax]]
    set ys [list [$die yMin] [$die yMax]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set blocked 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set width [microns [expr {[lindex $xs $i+1] - $x}]]
                    set height [microns [expr {[lindex $ys $j+1] - $y}]]
                    set blocked [expr {$blocked + $width * $height}]
                    break
                }
            }
        }
    }
    set region_area [expr {[microns [$die dx]] * [microns [$die dy]] - $blocked}]
    set region "the unblocked regions"
    set start 52
}
puts [format "layout: %s utilization %.1f%%, %d cells of %.0f um2 over %.0f um2 of %s (%d%% at the start, not judged)" \
    $level [expr {100.0 * $cell_area / $region_area}] $cells $cell_area $region_area $region $start]
if {$level eq "lane"} {
    exit 0
}

# channels
# A channel lies between a lane and the nearest block that faces it (a lane
# or an SRAM), or the die edge where none does. The west side of column 0
# faces the west end and strip, a region of the top's cells, not a channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lanes [lsearch -all -inline -regexp [lmap inst $macros {[$inst getMaster] getName}] {^pcc_lane$}]
if {[llength $lanes] != 8} {
    error "layout: [llength $lanes] lanes in $def, 8 expected"
}
set die [$block getDieArea]
set report [open $build/channels.txt w]
set channels {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "pcc_lane"} {
        continue
    }
    set box [$inst getBBox]
    foreach side {east west north south} {
        set gap ""
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set facing [$other getBBox]
            switch $side {
                east {
                    set overlap [expr {min([$box yMax], [$facing yMax]) - max([$box yMin], [$facing yMin])}]
                    set distance [expr {[$facing xMin] - [$box xMax]}]
                }
                west {
                    set overlap [expr {min([$box yMax], [$facing yMax]) - max([$box yMin], [$facing yMin])}]
                    set distance [expr {[$box xMin] - [$facing xMax]}]
                }
                north {
                    set overlap [expr {min([$box xMax], [$facing xMax]) - max([$box xMin], [$facing xMin])}]
                    set distance [expr {[$facing yMin] - [$box yMax]}]
                }
                south {
                    set overlap [expr {min([$box xMax], [$facing xMax]) - max([$box xMin], [$facing xMin])}]
                    set distance [expr {[$box yMin] - [$facing yMax]}]
                }
            }
            if {$overlap > 0 && $distance >= 0 && ($gap eq "" || $distance < $gap)} {
                set gap $distance
                set neighbour $other
            }
        }
        if {$gap eq ""} {
            if {$side eq "west"} {
                continue
            }
            set gap [dict get [dict create \
                east [expr {[$die xMax] - [$box xMax]}] \
                north [expr {[$die yMax] - [$box yMax]}] \
                south [expr {[$box yMin] - [$die yMin]}]] $side]
            set name "the $side edge"
        } elseif {$side eq "west" && [[$neighbour getMaster] getName] eq "pcc_lane"} {
            continue
        } else {
            set name [$neighbour getName]
        }
        set width [microns $gap]
        puts $report [format "%-10s %-6s %-24s %8.3f" [$inst getName] $side $name $width]
        lappend channels [list $width [$inst getName] $name]
    }
}
close $report
if {[llength $channels] == 0} {
    error "layout: no channel found"
}

set failures 0
foreach channel $channels {
    lassign $channel width lane name
    if {$width > 12.0} {
        puts [format "layout: channel %s to %s %.3f um, limit 12 um: FAIL" $lane $name $width]
        incr failures
    }
}
lassign [lindex [lsort -real -index 0 $channels] end] width lane name
puts [format "layout: %d channels, widest %.3f um (%s to %s), limit 12 um: %s" \
    [llength $channels] $width $lane $name [expr {$failures > 0 ? "FAIL" : "PASS"}]]
if {$failures > 0} {
    exit 1
}
