set block [ord::get_db_block]
set core_chains 48
set ring_chain 48

# clock of each scan flop
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# A chain never ends on a synchronizer's first stage, whose output must reach
# only the second stage.
proc first_stage {inst} {
    regexp {(^|\.)stage0(\[|\$|$)} [$inst getName]
}

proc end_clean {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
            set kept [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            return [linsert $chain end $kept]
        }
    }
    error "scan stitch: every flop of a chain is a first synchronizer stage"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Once the port leaves it, the net that held scan_out low goes, with every
# buffer or tie cell that drove only it, so that no dead driver is left on a
# net that still bears the port's name.
proc remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set next "NULL"
        if {$driver ne "NULL"} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    set net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead $old
    }
    $bterm connect $net
}

# flops by domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_root [$inst findITerm CLK]] {
        clk_core { lappend core_flops $inst }
        clk_ring { lappend ring_flops $inst }
        default { error "scan stitch: [$inst getName] has no lane clock" }
    }
}

# clk_core chains
# The flops are cut into columns of equal count, left to right; each column
# runs up its left half and down its right half, so both ends lie at the
# bottom edge, and goes to the chain whose pins are nearest.
set placed {}
foreach inst $core_flops {
    lappend placed [list $inst {*}[location $inst]]
}
set placed [lsort -integer -index 1 $placed]
set total [llength $placed]
set order {}
for {set index 0} {$index < $core_chains} {incr index} {
    lappend order [list $index [expr {[pin_x "scan_in\[$index\]"] + [pin_x "scan_out\[$index\]"]}]]
}
set order [lsort -integer -index 1 $order]
for {set column 0} {$column < $core_chains} {incr column} {
    set first [expr {$column * $total / $core_chains}]
    set last [expr {($column + 1) * $total / $core_chains - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set chain [end_clean [lmap entry [concat $up $down] {lindex $entry 0}]]
    stitch $chain [lindex $order $column 0]
}

# clk_ring chain
# nearest neighbour from the scan input
set box [[$block findBTerm "scan_in\[$ring_chain\]"] getBBox]
set here [list [$box xMin] [$box yMin]]
set left {}
foreach inst $ring_flops {
    lappend left [list $inst {*}[location $inst]]
}
set chain {}
while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
        set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set entry [lindex $left $best]
    lappend chain [lindex $entry 0]
    set here [lrange $entry 1 2]
    set left [lreplace $left $best $best]
}
stitch [end_clean $chain] $ring_chain

puts "scan stitch: [llength $core_flops] clk_core flops in $core_chains chains, [llength $ring_flops] clk_ring flops in one"
if {[llength $core_flops] / $core_chains + 1 > 1000 || [llength $ring_flops] > 1000} {
    error "scan stitch: a chain is longer than 1,000 flops"
}
