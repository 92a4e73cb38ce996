# Spare stage of a level, after global placement and before detailed
# placement (Tusker-PCC specification, Spare cells). Sourced by the level's
# own stage script with spare_level set to lane or top and the globally
# placed database read. The groups are sited from the rows and regions of
# the database by the plan, created with every input tied to the group's
# own tie cells and every output open, and placed at their sites for the
# detailed placement to legalize. At the top, the revision byte's tie pairs
# are moved beside the read multiplexer that they feed.

source [file join [file dirname [info script]] sites.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach $spare_reach($spare_level)

proc spare_um {value} {
    expr {$value / double($::dbu)}
}

proc spare_is_physical {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::spare_physical {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# rows and zones
# A zone is a region of the database; its samples are covered only by
# groups inside it, whose cells join the region's group, and the groups of
# the rest stay outside every region.
set rows {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    set row_area [expr {$row_area + [spare_um [$box dx]] * [spare_um [$box dy]]}]
}
set zones {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend zones [$region getName] [list [spare_um [$box xMin]] [spare_um [$box yMin]] \
            [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
}

# own logic and its area
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [spare_is_physical $inst] || [string match $spare_pattern [$inst getName]]} {
        continue
    }
    set own_area [expr {$own_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set group_area [spare_group_area]
set budget [expr {int(floor(($spare_utilization($spare_level) * $row_area - $own_area) / $group_area + 1e-9))}]
puts [format "spares: %s rows %.1f um2, own logic %.1f um2 (%.2f%%), group %.3f um2 of %d cells, budget %d groups at %.0f%%" \
    $spare_level $row_area $own_area [expr {100.0 * $own_area / $row_area}] $group_area \
    [expr {[llength $spare_mix] / 2}] $budget [expr {100.0 * $spare_utilization($spare_level)}]]

# clusters, at the centroid of each unit's registers
proc spare_centroid {patterns} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
                set sum_y [expr {$sum_y + [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no register matches $patterns"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}
set clusters {}
foreach {name flops patterns} $spare_clusters($spare_level) {
    lassign [spare_centroid $patterns] x y count
    lappend clusters [list $name $flops [list $x $y]]
    puts [format "spares: cluster %s, %d registers about %.1f %.1f, %d flops within %.0f um" \
        $name $count $x $y $flops $reach]
}

# sites
set samples [spare_samples $rows $spare_step $zones]
lassign [spare_sites $samples $reach $clusters $budget] radius sites
puts [format "spares: %d samples, %d groups, every sample within %.1f um of a group (reach %.1f less %.1f)" \
    [llength $samples] [llength $sites] $radius $reach $spare_margin]
if {$radius > $reach - $spare_margin + 1e-6} {
    puts [format "spares: shortfall, the budget of %d groups covers the rows only at %.1f um" \
        $budget [expr {$radius + $spare_margin}]]
}

# groups
# Each group's cells are laid along the row of its site and the row above,
# from the site's left; the detailed placement legalizes them.
proc spare_row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set ux0 [spare_um [$box xMin]]
        set uy0 [spare_um [$box yMin]]
        if {$x >= $ux0 && $x <= [spare_um [$box xMax]] && $y >= $uy0 && $y < [spare_um [$box yMax]]} {
            return $row
        }
    }
    return NULL
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_cells 0
set region_cells 0
set index 0
foreach site $sites {
    lassign $site x y zone why
    set prefix [format "spare_g%02d" $index]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set row [spare_row_at $x $y]
    if {$row eq "NULL"} {
        error "spares: site $x $y of $prefix is in no row"
    }
    set row_box [$row getBBox]
    set width 0
    foreach {member master_name} $spare_mix {
        incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
    set half [expr {($width / 2 + $site_width - 1) / $site_width * $site_width}]
    set start_x [expr {[$row_box xMin] + (round($x * $dbu) - [$row_box xMin]) / $site_width * $site_width - $half / 2}]
    set start_x [expr {max([$row_box xMin], min($start_x, [$row_box xMax] - $half - 8 * $site_width))}]
    set place_x $start_x
    set place_y [$row_box yMin]
    set region_group NULL
    if {$zone ne "core"} {
        set region_group [[$block findRegion $zone] getGroups]
        set region_group [lindex $region_group 0]
    }
    foreach {member master_name} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$member]
        if {$place_x + [$master getWidth] > $start_x + $half + 4 * $site_width} {
            set place_x $start_x
            set place_y [expr {$place_y + [$row_box dy]}]
        }
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        set place_x [expr {$place_x + [$master getWidth]}]
        incr spare_cells
        if {$region_group ne "NULL"} {
            $region_group addInst $inst
            incr region_cells
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {$member in $spare_tied_high} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$member eq "tie_high"} {
                    $iterm connect $high
                } elseif {$member eq "tie_low"} {
                    $iterm connect $low
                }
            }
        }
        if {$member ni $spare_flops} {
            $inst setDoNotTouch 1
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    puts [format "spares: group %s at %.1f %.1f, %s, %s" $prefix $x $y $zone $why]
    incr index
}
global_connect

set spare_area [expr {[llength $sites] * $group_area}]
puts [format "spares: %d groups, %d cells (%d in regions), %.1f um2; utilization %.2f%% without, %.2f%% with the spares" \
    [llength $sites] $spare_cells $region_cells $spare_area [expr {100.0 * $own_area / $row_area}] \
    [expr {100.0 * ($own_area + $spare_area) / $row_area}]]

# revision byte
# Each bit's pair stands beside the read multiplexer's input that the bit
# feeds, and both cells are kept.
if {$spare_level eq "top"} {
    set pairs 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set high_cell [$block findInst "u_ring.u_metal_id.g_bit\\\[$bit\\\].u_high"]
        set low_cell [$block findInst "u_ring.u_metal_id.g_bit\\\[$bit\\\].u_low"]
        if {$high_cell eq "NULL" || $low_cell eq "NULL"} {
            error "spares: the revision byte's bit $bit has no tie pair"
        }
        # synthesis leaves the unused cell on a net of its own with no load,
        # which is removed so that its output is open
        set used NULL
        foreach cell [list $high_cell $low_cell] {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                set loads 0
                foreach other [$net getITerms] {
                    incr loads [$other isInputSignal]
                }
                if {$loads > 0 || [llength [$net getBTerms]] > 0} {
                    if {$used ne "NULL"} {
                        error "spares: both cells of the revision byte's bit $bit have loads"
                    }
                    set used $net
                } else {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
        }
        if {$used eq "NULL"} {
            error "spares: the revision byte's bit $bit drives nothing"
        }
        set load NULL
        foreach iterm [$used getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                break
            }
        }
        if {$load eq "NULL"} {
            error "spares: the revision byte's bit $bit has no load"
        }
        lassign [$load getLocation] load_x load_y
        $high_cell setLocation [expr {$load_x - [[$high_cell getMaster] getWidth] - [[$low_cell getMaster] getWidth]}] $load_y
        $low_cell setLocation [expr {$load_x - [[$low_cell getMaster] getWidth]}] $load_y
        foreach cell [list $high_cell $low_cell] {
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
        }
        $used setDoNotTouch 1
        puts [format "spares: revision bit %d on %s, pair beside %s at %.1f %.1f" $bit [$used getName] \
            [$load getName] [spare_um $load_x] [spare_um $load_y]]
        incr pairs
    }
    puts "spares: revision byte, $pairs tie pairs"
}
