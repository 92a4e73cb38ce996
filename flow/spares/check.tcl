# Spare cells of a placed level held to the spare plan (Tusker-PCC
# specification, Spare cells). SPARE_LEVEL is lane or top, SPARE_DB the
# placed database (at the top the one with the scan chains), SPARE_START_DB
# the database that the spare stage wrote and SPARE_STAGE_LOG its log.

source [file join [file dirname [info script]] plan.tcl]

set level $::env(SPARE_LEVEL)
if {$level ni {lane top}} {
    error "spares check: level $level is neither lane nor top"
}
set reach $spare_reach($level)
set faults 0

proc fault {item message} {
    incr ::faults
    puts "spares: FAULT $item: $message"
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_physical {master} {
    foreach pattern $::spare_physical {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    $net getName
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares check: [$inst getName] has no output"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# stage log
set stream [open $::env(SPARE_STAGE_LOG)]
set stage_log [read $stream]
close $stream
if {![regexp -line {^spares: ([0-9]+) groups, ([0-9]+) cells} $stage_log -> stage_groups stage_cells]} {
    error "spares check: $::env(SPARE_STAGE_LOG) has no line of the groups inserted"
}
set shortfall ""
regexp -line {^spares: shortfall, the budget of [0-9]+ groups covers the rows only at ([0-9.]+) um} \
    $stage_log -> shortfall

# utilization at the spare stage
# Repair adds buffers after the spare stage, so the budget is held on the
# database that the stage wrote.
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set own_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set own_area [expr {$own_area + $area}]
    }
}
set utilization_without [expr {100.0 * $own_area / $row_area}]
set utilization_with [expr {100.0 * ($own_area + $spare_area) / $row_area}]
set utilization_limit [expr {100.0 * $spare_utilization($level) + 0.1}]
ord::clear

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count and mix
foreach {member master_name} $spare_mix {
    dict set mix $member $master_name
    dict incr per_group $master_name
}
set groups [dict create]
set masters [dict create]
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name]} {
        continue
    }
    if {![regexp {^spare_g([0-9]+)_(.+)$} $name -> group member] || ![dict exists $mix $member]} {
        fault mix "$name is no member of a spare group"
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name ne [dict get $mix $member]} {
        fault mix "$name is $master_name, not [dict get $mix $member]"
    }
    if {![$inst isPlaced]} {
        fault mix "$name is not placed"
    }
    dict lappend groups $group $member
    lappend spares [list $inst $group $member]
    dict incr masters $master_name
}
dict for {group members} $groups {
    foreach member [dict keys $mix] {
        if {$member ni $members} {
            fault mix "spare_g$group lacks $member"
        }
    }
}
set group_count [dict size $groups]
set counts {}
dict for {master_name count} $per_group {
    set found 0
    if {[dict exists $masters $master_name]} {
        set found [dict get $masters $master_name]
    }
    if {$found != $count * $group_count} {
        fault mix "$found $master_name, not $count in each of $group_count groups"
    }
    lappend counts "$master_name $found"
}
if {$group_count != $stage_groups || [llength $spares] != $stage_cells} {
    fault mix "$group_count groups of [llength $spares] cells, where the spare stage inserted $stage_groups of $stage_cells"
}
puts "spares: $level, $group_count groups, [llength $spares] cells: [join $counts {, }]"

if {$group_count == 0} {
    error "spares check: no spare group in $::env(SPARE_DB)"
}

# group centres
foreach entry $spares {
    lassign $entry inst group member
    lassign [centre $inst] x y
    dict lappend points $group [list $x $y]
}
set centres [dict create]
dict for {group list} $points {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $list {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
}

# reach
# Where the spare stage declared a shortfall, the cells are held to the
# radius that it reported instead of the planned reach, so that a change of
# the layout cannot widen it unseen.
if {$shortfall ne ""} {
    set limit $shortfall
    puts [format "spares: shortfall, the spare stage covered the rows only at %.1f um, %.1f um planned; held to %.1f um" \
        $shortfall $reach $limit]
} else {
    set limit $reach
}
set own_cells 0
set beyond 0
set largest 0.0
set farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [is_physical $master] || ![$inst isPlaced] || [string match $spare_pattern $name] \
        || [string match $spare_revision_pattern $name]} {
        continue
    }
    incr own_cells
    set point [centre $inst]
    set nearest 1e9
    dict for {group group_centre} $centres {
        set nearest [expr {min($nearest, [distance $point $group_centre])}]
    }
    if {$nearest > $largest} {
        set largest $nearest
        set farthest $name
    }
    if {$nearest > $limit + 1e-6} {
        incr beyond
    }
}
puts [format "spares: reach, %d cells of own logic, the farthest %.1f um from a group (%s), %d beyond %.1f um" \
    $own_cells $largest $farthest $beyond $limit]
if {$beyond > 0} {
    fault reach [format "%d cells beyond %.1f um of a group, the farthest %s at %.1f um" $beyond $limit $farthest $largest]
}

# clusters
foreach {cluster needed patterns} $spare_clusters($level) {
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr registers
                break
            }
        }
    }
    if {$registers == 0} {
        fault cluster "$cluster has no register"
        continue
    }
    set centroid [list [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]]
    set flops 0
    foreach entry $spares {
        lassign $entry inst group member
        if {$member in $spare_flops && [distance [dict get $centres $group] $centroid] <= $reach} {
            incr flops
        }
    }
    puts [format "spares: cluster %s, %d registers about %.1f %.1f, %d spare flops within %.0f um, %d needed" \
        $cluster $registers {*}$centroid $flops $reach $needed]
    if {$flops < $needed} {
        fault cluster "$cluster has $flops spare flops within $reach um, $needed needed"
    }
}

# clk_tx region
if {$level eq "top"} {
    set region [$block findRegion clk_tx]
    if {$region eq "NULL"} {
        fault region "no clk_tx region"
    } else {
        set region_group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        set inside_groups 0
        set outside_groups 0
        dict for {group members} $groups {
            set joined 0
            foreach member $members {
                if {[[$block findInst spare_g${group}_$member] getGroup] eq $region_group} {
                    set joined 1
                }
            }
            foreach member $members {
                set inst [$block findInst spare_g${group}_$member]
                set cell [$inst getBBox]
                set within 0
                set overlaps 0
                foreach box $boxes {
                    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
                        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                        set within 1
                    }
                    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] \
                        && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                        set overlaps 1
                    }
                }
                set in_group [expr {[$inst getGroup] eq $region_group}]
                if {$joined && !$in_group} {
                    fault region "[$inst getName] is not in the clk_tx group, unlike the rest of spare_g$group"
                } elseif {$joined && !$within} {
                    fault region [format "%s at %.1f %.1f lies outside the clk_tx region" [$inst getName] \
                        [um [$cell xMin]] [um [$cell yMin]]]
                } elseif {!$joined && $overlaps} {
                    fault region [format "%s at %.1f %.1f lies in the clk_tx region outside its group" \
                        [$inst getName] [um [$cell xMin]] [um [$cell yMin]]]
                }
            }
            if {$joined} {
                incr inside_groups
            } else {
                incr outside_groups
            }
        }
        puts "spares: region clk_tx, $inside_groups groups in its group, $outside_groups outside"
        if {$inside_groups == 0} {
            fault region "no spare group in the clk_tx region"
        }
    }
}

# tied inputs
set tied 0
dict for {group members} $groups {
    foreach {suffix member} {high tie_high low tie_low} {
        set net [$block findNet spare_g${group}_$suffix]
        if {$net eq "NULL"} {
            fault tied "spare_g$group has no net spare_g${group}_$suffix"
            continue
        }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            pin_name $iterm
        }]
        if {[llength $drivers] != 1 || ![string match spare_g${group}_$member/* [lindex $drivers 0]]} {
            fault tied "spare_g${group}_$suffix is driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}], not spare_g${group}_$member"
        }
        if {[llength [$net getBTerms]] > 0} {
            fault tied "spare_g${group}_$suffix reaches a port"
        }
    }
}
foreach entry $spares {
    lassign $entry inst group member
    set wanted spare_g${group}_[expr {$member in $spare_tied_high ? "high" : "low"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [net_name $iterm]
        if {$net eq ""} {
            fault tied "[pin_name $iterm] is open, not on $wanted"
        } elseif {$net ne $wanted} {
            fault tied "[pin_name $iterm] is on $net, not on $wanted"
        } else {
            incr tied
        }
    }
}
puts "spares: tied, $tied inputs on their own group's tie nets"

# open outputs
set open 0
foreach entry $spares {
    lassign $entry inst group member
    if {$member in {tie_high tie_low}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [net_name $iterm]
        if {$net ne ""} {
            fault outputs "[pin_name $iterm] drives net $net"
        } else {
            incr open
        }
    }
}
dict for {group members} $groups {
    foreach suffix {high low} {
        set net [$block findNet spare_g${group}_$suffix]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match spare_g${group}_* [[$iterm getInst] getName]]} {
                fault outputs "spare_g${group}_$suffix reaches [pin_name $iterm]"
            }
        }
    }
}
puts "spares: outputs, $open open, the tie nets reach only their own group"

# dont_touch
set gates 0
set free_flops 0
foreach entry $spares {
    lassign $entry inst group member
    if {$member in $spare_flops} {
        if {[$inst isDoNotTouch]} {
            fault dont_touch "[$inst getName] is a flop with dont_touch set"
        } else {
            incr free_flops
        }
    } elseif {![$inst isDoNotTouch]} {
        fault dont_touch "[$inst getName] is not dont_touch"
    } else {
        incr gates
    }
}
puts "spares: dont_touch on $gates gates, $free_flops flops free of it"

# scan chains
# Each chain is traced from its scan input, and from every scan output of a
# block, through the scan inputs of flops and through buffers and inverters.
set front {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
    }
}
set starts [llength $front]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
}
set seen [dict create]
set chain_flops 0
while {[llength $front] > 0} {
    set front [lassign $front net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] ne "SI"} {
                continue
            }
            incr chain_flops
            if {[string match $spare_pattern [$inst getName]]} {
                fault chain "[$inst getName] is in a scan chain, on [$net getName]"
            }
        } elseif {[llength [lmap pin [$inst getITerms] {if {![$pin isInputSignal]} continue; set pin}]] != 1} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend front [$pin getNet]
            }
        }
    }
}
puts "spares: chains, $chain_flops flops traced from $starts scan inputs"
if {$chain_flops == 0} {
    fault chain "no scan chain in $::env(SPARE_DB)"
}

# utilization
puts [format "spares: utilization %.2f%% without, %.2f%% with the spares at the spare stage, at most %.2f%%" \
    $utilization_without $utilization_with $utilization_limit]
if {$utilization_with > $utilization_limit + 1e-9} {
    fault utilization [format "%.2f%% with the spares, above %.2f%%" $utilization_with $utilization_limit]
}

# revision byte
if {$level eq "top"} {
    set revision 0x02
    set value 0
    set pairs 0
    set widest 0.0
    set farthest 0.0
    foreach bit {0 1 2 3 4 5 6 7} {
        set cells {}
        foreach {cell master_name} {u_high TIEHIx1_ASAP7_75t_R u_low TIELOx1_ASAP7_75t_R} {
            set inst [$block findInst "u_ring.u_metal_id.g_bit\\\[$bit\\\].$cell"]
            if {$inst eq "NULL"} {
                fault revision "bit $bit has no $cell cell"
                continue
            }
            if {[[$inst getMaster] getName] ne $master_name} {
                fault revision "bit $bit's $cell is [[$inst getMaster] getName], not $master_name"
            }
            if {![$inst isDoNotTouch]} {
                fault revision "bit $bit's $cell is not dont_touch"
            }
            dict set cells $cell $inst
        }
        if {[dict size $cells] != 2} {
            continue
        }
        set apart [distance [centre [dict get $cells u_high]] [centre [dict get $cells u_low]]]
        set widest [expr {max($widest, $apart)}]
        if {$apart > 5.0} {
            fault revision [format "bit %d's tie cells stand %.1f um apart" $bit $apart]
        }

        # a tie output whose net has no load counts as open
        set driving {}
        dict for {cell inst} $cells {
            set net [[output_pin $inst] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]
            if {[llength $loads] + [llength [$net getBTerms]] > 0} {
                lappend driving $cell $loads
            }
        }
        if {[llength $driving] != 2} {
            fault revision "bit $bit has [expr {[llength $driving] / 2}] tie outputs connected, not one"
            continue
        }
        lassign $driving used loads
        dict for {cell inst} $cells {
            foreach load $loads {
                set gap [distance [centre $inst] [centre [$load getInst]]]
                set farthest [expr {max($farthest, $gap)}]
                if {$gap > 10.0} {
                    fault revision [format "bit %d's %s stands %.1f um from the load %s" $bit $cell $gap [pin_name $load]]
                }
            }
        }
        if {$used eq "u_high"} {
            set value [expr {$value | (1 << $bit)}]
        }
        incr pairs
    }
    puts [format "spares: revision byte 0x%02x from %d tie pairs, at most %.1f um apart and %.1f um from their loads" \
        $value $pairs $widest $farthest]
    if {$value != $revision} {
        fault revision [format "the revision byte reads 0x%02x, not 0x%02x" $value $revision]
    }
}

puts "spares check: $faults faults"
if {$faults > 0} {
    exit 1
}
