# Sites of the spare groups, from the level's rows and regions
# (Tusker-PCC specification, Spare cells). The rows are sampled on a grid;
# the groups are chosen from those samples so that every sample lies within
# the reach of a group, the clusters first. Sourced by the spare stage of
# each level and by the top's geometry, which sizes the placeable regions
# for the groups.

source [file join [file dirname [info script]] plan.tcl]

# area of one group, um2
proc spare_group_area {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach {member master_name} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Samples of a list of row boxes {x0 y0 x1 y1} in um: one row in each band
# of the step's height, and along it a point each step. Each sample is
# {x y zone}, the zone being that of the first box of zones that holds it,
# "beside" in the rows that a zone leaves free above and below it, else
# "core".
proc spare_samples {rows step zones} {
    set rows [lsort -real -index 1 $rows]
    set samples {}
    set band_bottom ""
    set band_rows {}
    set bands {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$band_bottom eq "" || $y0 >= $band_bottom + $step - 1e-6} {
            if {[llength $band_rows] > 0} {
                lappend bands $band_rows
            }
            set band_bottom $y0
            set band_rows {}
        }
        if {abs($y0 - $band_bottom) < 1e-6} {
            lappend band_rows $row
        }
    }
    if {[llength $band_rows] > 0} {
        lappend bands $band_rows
    }
    foreach band $bands {
        foreach row $band {
            lassign $row x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2.0}]
            set count [expr {max(1, int(floor(($x1 - $x0) / $step)))}]
            set pitch [expr {($x1 - $x0) / double($count)}]
            for {set index 0} {$index < $count} {incr index} {
                set x [expr {$x0 + ($index + 0.5) * $pitch}]
                set zone core
                foreach {name box} $zones {
                    lassign $box zx0 zy0 zx1 zy1
                    if {$x >= $zx0 && $x <= $zx1 && $y >= $zy0 && $y <= $zy1} {
                        set zone $name
                        break
                    }
                }
                if {$zone eq "core"} {
                    foreach {name box} $zones {
                        lassign $box zx0 zy0 zx1 zy1
                        if {$x >= $zx0 && $x <= $zx1 && $y >= $zy0 - $::spare_region_clearance \
                            && $y <= $zy1 + $::spare_region_clearance} {
                            set zone beside
                            break
                        }
                    }
                }
                lappend samples [list $x $y $zone]
            }
        }
    }
    return $samples
}

# A group covers the samples of its own zone, and a region's samples only
# its own groups cover; the rows beside a region hold no group.
proc spare_covers {site_zone sample_zone} {
    expr {$site_zone eq $sample_zone || ($site_zone ne "beside" && $sample_zone in {core beside})}
}

proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# samples that a group at a sample would newly cover, and taking them
proc spare_gain {index} {
    upvar 1 near near open open
    set value 0
    foreach j $near($index) {
        incr value $open($j)
    }
    return $value
}
proc spare_take {index} {
    upvar 1 near near open open
    foreach j $near($index) {
        set open($j) 0
    }
}

# Groups for the samples: first those that the clusters need (each a list
# {name flops centroid}), each sited among the samples within the reach of
# its centroid, then a greedy cover of the rest at the radius, where a
# group covers the samples that spare_covers allows. Returns the sites,
# each {x y zone why}.
proc spare_cover {samples radius reach clusters} {
    set count [llength $samples]
    # samples that a group at each sample covers
    for {set i 0} {$i < $count} {incr i} {
        set near($i) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $samples $i] ax ay azone
        if {$azone eq "beside"} {
            continue
        }
        for {set j 0} {$j < $count} {incr j} {
            lassign [lindex $samples $j] bx by bzone
            if {abs($ax - $bx) + abs($ay - $by) <= $radius && [spare_covers $azone $bzone]} {
                lappend near($i) $j
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        set open($i) 1
    }
    set sites {}
    set flops_per_group [llength $::spare_flops]

    # clusters
    foreach cluster $clusters {
        lassign $cluster name flops centroid
        set have 0
        foreach site $sites {
            if {[spare_distance $site $centroid] <= $reach} {
                incr have $flops_per_group
            }
        }
        while {$have < $flops} {
            set best -1
            set best_gain -1
            set best_distance 0.0
            for {set i 0} {$i < $count} {incr i} {
                set sample [lindex $samples $i]
                if {[lindex $sample 2] eq "beside"} {
                    continue
                }
                set distance [spare_distance $sample $centroid]
                if {$distance > $reach} {
                    continue
                }
                set used 0
                foreach site $sites {
                    if {[spare_distance $site $sample] < 4.0} {
                        set used 1
                        break
                    }
                }
                if {$used} {
                    continue
                }
                set value [spare_gain $i]
                if {$value > $best_gain || ($value == $best_gain && $distance < $best_distance)} {
                    set best $i
                    set best_gain $value
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                error "spares: no free site within $reach um of cluster $name"
            }
            spare_take $best
            lassign [lindex $samples $best] x y zone
            lappend sites [list $x $y $zone "cluster $name"]
            incr have $flops_per_group
        }
    }

    # cover
    while {1} {
        set best -1
        set best_gain 0
        for {set i 0} {$i < $count} {incr i} {
            if {[set value [spare_gain $i]] > $best_gain} {
                set best $i
                set best_gain $value
            }
        }
        if {$best < 0} {
            break
        }
        spare_take $best
        lassign [lindex $samples $best] x y zone
        lappend sites [list $x $y $zone cover]
    }
    return $sites
}

# Largest distance from a sample to the nearest group that covers it
proc spare_radius_of {samples sites} {
    set radius 0.0
    foreach sample $samples {
        set nearest 1e9
        foreach site $sites {
            if {[spare_covers [lindex $site 2] [lindex $sample 2]]} {
                set nearest [expr {min($nearest, [spare_distance $sample $site])}]
            }
        }
        set radius [expr {max($radius, $nearest)}]
    }
    return $radius
}

# Sites moved, a few rounds, to the middle of the samples nearest to each,
# the middle under the Manhattan distance, and then onto the nearest sample
# of the zone. A cluster's group moves only within reach of its centroid.
# A round that does not shrink the largest distance is undone.
proc spare_refine {samples sites clusters reach} {
    foreach cluster $clusters {
        set centroid([lindex $cluster 0]) [lindex $cluster 2]
    }
    set best_radius [spare_radius_of $samples $sites]
    for {set round 0} {$round < 30} {incr round} {
        set count [llength $sites]
        for {set k 0} {$k < $count} {incr k} {
            set u_low($k) 1e9
            set u_high($k) -1e9
            set v_low($k) 1e9
            set v_high($k) -1e9
        }
        foreach sample $samples {
            lassign $sample x y zone
            set nearest -1
            set distance 1e9
            for {set k 0} {$k < $count} {incr k} {
                set site [lindex $sites $k]
                if {![spare_covers [lindex $site 2] $zone]} {
                    continue
                }
                set d [spare_distance $sample $site]
                if {$d < $distance} {
                    set distance $d
                    set nearest $k
                }
            }
            if {$nearest < 0} {
                continue
            }
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            set u_low($nearest) [expr {min($u_low($nearest), $u)}]
            set u_high($nearest) [expr {max($u_high($nearest), $u)}]
            set v_low($nearest) [expr {min($v_low($nearest), $v)}]
            set v_high($nearest) [expr {max($v_high($nearest), $v)}]
        }
        set moved {}
        for {set k 0} {$k < $count} {incr k} {
            set site [lindex $sites $k]
            lassign $site x y zone why
            if {$u_high($k) < $u_low($k)} {
                lappend moved $site
                continue
            }
            set u [expr {($u_low($k) + $u_high($k)) / 2.0}]
            set v [expr {($v_low($k) + $v_high($k)) / 2.0}]
            set target [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
            set snapped ""
            set distance 1e9
            foreach sample $samples {
                if {[lindex $sample 2] ne $zone} {
                    continue
                }
                set d [spare_distance $sample $target]
                if {$d < $distance} {
                    set distance $d
                    set snapped $sample
                }
            }
            set cluster [lindex $why 1]
            if {[lindex $why 0] eq "cluster" && [spare_distance $snapped $centroid($cluster)] > $reach} {
                lappend moved $site
            } else {
                lappend moved [list [lindex $snapped 0] [lindex $snapped 1] $zone $why]
            }
        }
        set radius [spare_radius_of $samples $moved]
        if {$radius >= $best_radius - 1e-6} {
            break
        }
        set sites $moved
        set best_radius $radius
    }
    return $sites
}

# The sites within a budget of groups: the cover at the reach less the
# margin. Where that needs more groups than the budget, the cover is made
# at radii grown by half a micrometre, each that fits the budget refined,
# up to 8 um past the first that fits, and the one that leaves the least
# distance is kept. Returns {radius sites}, the radius being the largest
# distance from a sample to a group.
proc spare_sites {samples reach clusters budget} {
    set target [expr {$reach - $::spare_margin}]
    set best ""
    set best_radius 1e9
    set first ""
    for {set radius $target} {$first eq "" || $radius <= $first + 8.0} {set radius [expr {$radius + 0.5}]} {
        if {$radius > 4.0 * $reach} {
            error "spares: no cover within a budget of $budget groups"
        }
        set sites [spare_cover $samples $radius $target $clusters]
        if {[llength $sites] > $budget} {
            continue
        }
        if {$first eq ""} {
            set first $radius
        }
        set sites [spare_refine $samples $sites $clusters $target]
        set value [spare_radius_of $samples $sites]
        if {$value < $best_radius - 1e-6} {
            set best $sites
            set best_radius $value
        }
        if {$best_radius <= $target + 1e-6} {
            break
        }
    }
    if {$best_radius > $target + 1e-6} {
        set best [spare_search $samples $best $clusters $target]
    }
    list [spare_radius_of $samples $best] $best
}

# Where the budget leaves samples beyond the reach, a seeded search moves one
# group at a time and keeps each move that leaves the largest distance no
# greater and no more samples within a micrometre of it. Half the moves take
# the group nearest to the farthest sample towards it, the rest move a group
# at random. A cluster's group stays within reach of its centroid, and
# every group stays on a sample of its zone.
proc spare_score {samples sites} {
    set distances {}
    foreach sample $samples {
        set nearest 1e9
        foreach site $sites {
            if {[spare_covers [lindex $site 2] [lindex $sample 2]]} {
                set nearest [expr {min($nearest, [spare_distance $sample $site])}]
            }
        }
        lappend distances $nearest
    }
    set radius [tcl::mathfunc::max {*}$distances]
    set close 0
    set farthest 0
    set index 0
    foreach distance $distances {
        if {$distance > $radius - 1.0} {
            incr close
        }
        if {$distance == $radius} {
            set farthest $index
        }
        incr index
    }
    list $radius $close $farthest
}

proc spare_search {samples sites clusters reach} {
    foreach cluster $clusters {
        set centroid([lindex $cluster 0]) [lindex $cluster 2]
    }
    expr {srand(13)}
    lassign [spare_score $samples $sites] radius close farthest
    set step 8.0
    for {set move 0} {$move < 6000} {incr move} {
        if {rand() < 0.5} {
            set far [lindex $samples $farthest]
            set k -1
            set distance 1e9
            for {set i 0} {$i < [llength $sites]} {incr i} {
                set site [lindex $sites $i]
                if {[spare_covers [lindex $site 2] [lindex $far 2]] && [set d [spare_distance $site $far]] < $distance} {
                    set distance $d
                    set k $i
                }
            }
            lassign [lindex $sites $k] x y zone why
            set share [expr {rand() * 0.3}]
            set target [list [expr {$x + $share * ([lindex $far 0] - $x)}] [expr {$y + $share * ([lindex $far 1] - $y)}]]
        } else {
            set k [expr {int(rand() * [llength $sites])}]
            lassign [lindex $sites $k] x y zone why
            set target [list [expr {$x + (2.0 * rand() - 1.0) * $step}] [expr {$y + (2.0 * rand() - 1.0) * $step}]]
        }
        set snapped ""
        set distance 1e9
        foreach sample $samples {
            if {[lindex $sample 2] eq $zone && [set d [spare_distance $sample $target]] < $distance} {
                set distance $d
                set snapped $sample
            }
        }
        if {[lindex $why 0] eq "cluster" && [spare_distance $snapped $centroid([lindex $why 1])] > $reach} {
            continue
        }
        set trial [lreplace $sites $k $k [list [lindex $snapped 0] [lindex $snapped 1] $zone $why]]
        lassign [spare_score $samples $trial] value count far_index
        if {$value < $radius - 1e-6 || ($value <= $radius + 1e-6 && $count <= $close)} {
            set sites $trial
            set radius $value
            set close $count
            set farthest $far_index
        }
        set step [expr {max(1.5, $step * 0.9995)}]
    }
    return $sites
}
