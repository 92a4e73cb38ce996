# Broken copies of a placed level for the spare check's bad inputs.
# SPARE_BREAK names the fault, SPARE_DB the database and SPARE_BROKEN_DB the
# copy written.

source [file join [file dirname [info script]] plan.tcl]

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set fault $::env(SPARE_BREAK)

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spares break: no instance $name"
    }
    return $inst
}

# The spares, their tie nets and the revision byte's cells are dont_touch,
# which the database holds against any change of their connections, so each
# edit clears it and sets it again.
proc unlocked {objects body} {
    set locked {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend locked $object
        }
    }
    uplevel 1 $body
    foreach object $locked {
        $object setDoNotTouch 1
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares break: [$inst getName] has no output"
}

switch $fault {
    untied {
        set spare [find spare_g00_nand2]
        unlocked [list $spare [$block findNet spare_g00_high]] {
            [$spare findITerm A] disconnect
        }
    }
    loaded {
        # one input of the level's own logic moves onto the spare's output
        set load ""
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match $spare_pattern [$inst getName]] || [$master isBlock] || [$master isSequential]} {
                continue
            }
            set pin [$inst findITerm A]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set load $pin
                break
            }
        }
        set spare [find spare_g01_inv_a]
        set net [odb::dbNet_create $block spare_break_load]
        unlocked [list $spare [$load getInst] [$load getNet]] {
            [output_of $spare] connect $net
            $load disconnect
            $load connect $net
        }
    }
    moved {
        # every group within reach of the first cluster goes to the far
        # corner of the core from that cluster's registers
        lassign [lrange $spare_clusters($level) 0 2] cluster needed patterns
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set box [$inst getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                    break
                }
            }
        }
        set centroid_x [expr {$sum_x / $count}]
        set centroid_y [expr {$sum_y / $count}]
        set core [$block getCoreArea]
        set corner_x [expr {$centroid_x - [$core xMin] > [$core xMax] - $centroid_x ? [$core xMin] + 10 * $dbu : [$core xMax] - 10 * $dbu}]
        set corner_y [expr {$centroid_y - [$core yMin] > [$core yMax] - $centroid_y ? [$core yMin] + 10 * $dbu : [$core yMax] - 10 * $dbu}]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
                dict lappend members $group $inst
            }
        }
        set moved 0
        dict for {group insts} $members {
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $insts {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            set x [expr {$sum_x / [llength $insts]}]
            set y [expr {$sum_y / [llength $insts]}]
            if {(abs($x - $centroid_x) + abs($y - $centroid_y)) / $dbu > $spare_reach($level)} {
                continue
            }
            foreach inst $insts {
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {round($inst_x + $corner_x - $x)}] [expr {round($inst_y + $corner_y - $y)}]
            }
            incr moved
        }
        puts "spares break: $moved groups moved away from cluster $cluster"
    }
    dont_touch {
        [find spare_g00_nor2] setDoNotTouch 0
    }
    mix {
        set spare [find spare_g00_xor2]
        $spare setDoNotTouch 0
        unlocked [list [$block findNet spare_g00_low]] {
            odb::dbInst_destroy $spare
        }
    }
    chain {
        # the spare flop goes in front of a flop in the middle of a chain
        set next ""
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential] || [string match $spare_pattern [$inst getName]]} {
                continue
            }
            set pin [$inst findITerm SI]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$pin getNet] getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
                    set next $pin
                }
            }
            if {$next ne ""} {
                break
            }
        }
        set spare [find spare_g00_flop_a]
        set net [$next getNet]
        unlocked [list $spare [$next getInst] $net [$block findNet spare_g00_low]] {
            $next disconnect
            [$spare findITerm SI] disconnect
            [$spare findITerm SI] connect $net
            set net [odb::dbNet_create $block spare_break_chain]
            [output_of $spare] connect $net
            $next connect $net
        }
        puts "spares break: spare_g00_flop_a before [[$next getInst] getName]"
    }
    region {
        set region_group [lindex [[$block findRegion clk_tx] getGroups] 0]
        set box [lindex [[$block findRegion clk_tx] getBoundaries] 0]
        set spare ""
        foreach inst [$region_group getInsts] {
            if {[string match spare_g*_flop_a [$inst getName]]} {
                set spare $inst
                break
            }
        }
        if {$spare eq ""} {
            error "spares break: no spare flop in the clk_tx group"
        }
        lassign [$spare getLocation] x y
        $spare setLocation [expr {[$box xMin] - 20 * $dbu}] $y
        puts "spares break: [$spare getName] moved west of the clk_tx region"
    }
    revision {
        foreach cell {u_high u_low} {
            set tie [find "u_ring.u_metal_id.g_bit\\\[1\\\].$cell"]
            set pin [output_of $tie]
            if {[$pin getNet] ne "NULL"} {
                unlocked [list $tie [$pin getNet]] {
                    $pin disconnect
                }
            }
        }
    }
    default {
        error "spares break: no fault $fault"
    }
}

write_db $::env(SPARE_BROKEN_DB)
