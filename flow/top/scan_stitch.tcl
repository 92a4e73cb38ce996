source [file join [file dirname [info script]] setup.tcl]

proc stage_file {variable name} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return [file join $::env(TOP_BUILD) $name]
}

read_db [stage_file TOP_PLACED_DB placed.odb]
set block [ord::get_db_block]
set core_chains 48
set ring_chain 48
set tx_chains {49 50}
set column_flops 16

# clock port of each flop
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

# clock gate of a flop, if any
proc clock_gate {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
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
        if {[$driver findITerm GCLK] ne "NULL"} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# A chain's segment never ends on a synchronizer's first stage, whose output
# must reach only the second stage. The ring reset's lane and node stages,
# which its assertion reaches through the synchronizer's clear, count too
# (release 1.3's placement put u_reset.ring_lane_q[0] before lane 0's scan
# input).
proc first_stage {inst} {
    set name [$inst getName]
    expr {[regexp {(^|\.)stage0(\[|\$|$)} $name] || [regexp {^u_reset\.ring_lane_q\\?\[0\\?\]} $name]
        || [regexp {^u_ring\.ring_reset_q\\?\[[01]\\?\]} $name]}
}

proc end_clean {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
            set kept [lindex $chain $index]
            return [linsert [lreplace $chain $index $index] end $kept]
        }
    }
    error "scan stitch: every flop of a chain is a first synchronizer stage"
}

# A chain starts on a flop of the ungated tree where it has one. Its scan
# input is a port path, and sign-off holds the clocks of port registers
# within 5% of the period of the mean, which a flop behind a gate's delay
# chain can miss (release 1.3: u_summer.gen_column[2].stage_q[0] at
# 50.2 ps). A chain of gated flops alone keeps its order.
proc head_clean {chain} {
    for {set index 0} {$index < [llength $chain]} {incr index} {
        set inst [lindex $chain $index]
        if {[clock_gate [$inst findITerm CLK]] eq "" && ![first_stage $inst]} {
            return [linsert [lreplace $chain $index $index] 0 $inst]
        }
    }
    incr ::gated_heads
    return $chain
}
set gated_heads 0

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
# buffer or tie cell that drove only it.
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

# serpentine order
# The flops are cut into columns of a few flops by x, each column taken up or
# down in turn, so a chain runs west to east through its group.
proc serpentine {insts} {
    global column_flops
    set placed [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[location $inst]}]]
    set order {}
    set up 1
    for {set first 0} {$first < [llength $placed]} {incr first $column_flops} {
        set column [lrange $placed $first [expr {$first + $column_flops - 1}]]
        set column [lsort -integer -index 2 [expr {$up ? "-increasing" : "-decreasing"}] $column]
        lappend order {*}[lmap entry $column {lindex $entry 0}]
        set up [expr {!$up}]
    }
    return $order
}

# groups of equal count, west to east
proc groups {insts count} {
    set placed [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[location $inst]}]]
    set total [llength $placed]
    set result {}
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * $total / $count}]
        set last [expr {($group + 1) * $total / $count - 1}]
        lappend result [lmap entry [lrange $placed $first $last] {lindex $entry 0}]
    }
    return $result
}

# The top's segment is cut into the net between the scan input, with its
# port buffers, and the first lane, whose pin then takes the segment's last
# flop.
proc stitch_into_lane {chain index} {
    set block [ord::get_db_block]
    set lane_pin [[$block findInst u_lane_0] findITerm "scan_in\[$index\]"]
    set net [$lane_pin getNet]
    $lane_pin disconnect
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }
    $lane_pin connect $net
}

proc stitch_to_port {chain index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $net
    }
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
foreach clock {clk_core clk_ring clk_tx} {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    # spare flops stay outside every chain, with their clock pins tied low
    # (Tusker-PCC specification, Spare cells)
    if {[string match spare_g* [$inst getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
        error "scan stitch: [$inst getName] has no clock of the top ($clock)"
    }
    lappend flops($clock) $inst
}

# clk_core chains
# groups and chains are matched west to east, the chains by the mean of their
# scan input and the pin of the first lane
set order {}
set lane_0 [$block findInst u_lane_0]
for {set index 0} {$index < $core_chains} {incr index} {
    set x [expr {[pin_x [$block findBTerm "scan_in\[$index\]"]] + [pin_x [$lane_0 findITerm "scan_in\[$index\]"]]}]
    lappend order [list $index $x]
}
set order [lsort -integer -index 1 $order]
set group_index 0
foreach group [groups $flops(clk_core) $core_chains] {
    set index [lindex $order $group_index 0]
    set chain [end_clean [head_clean [serpentine $group]]]
    stitch_into_lane $chain $index
    set length($index) [llength $chain]
    incr group_index
}

# clk_ring chain
set chain [end_clean [serpentine $flops(clk_ring)]]
stitch_into_lane $chain $ring_chain
set length($ring_chain) [llength $chain]

# clk_tx chains
# The FIFO entries are clocked through gates of their own, whose branches
# are not balanced against each other, so a chain takes one branch after
# another; hops between flops of different branches would each need hold
# buffers on the scan input.
set order {}
foreach inst $flops(clk_tx) {
    dict lappend branches [clock_gate [$inst findITerm CLK]] $inst
}
foreach gate [lsort [dict keys $branches]] {
    lappend order {*}[serpentine [dict get $branches $gate]]
}
set total [llength $order]
set count [llength $tx_chains]
set part 0
foreach index $tx_chains {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [end_clean [lrange $order $first $last]]
    stitch_to_port $chain $index
    set length($index) [llength $chain]
    incr part
}
puts "scan stitch: clk_tx flops on [dict size $branches] clock branches"

# lengths
set core_lengths {}
for {set index 0} {$index < $core_chains} {incr index} {
    lappend core_lengths $length($index)
}
puts "scan stitch: $gated_heads clk_core segments of gated flops alone, which start on a gated flop"
puts [format "scan stitch: %d clk_core flops in %d top segments of %d to %d, %d clk_ring flops, clk_tx chains of %d and %d" \
    [llength $flops(clk_core)] $core_chains [tcl::mathfunc::min {*}$core_lengths] \
    [tcl::mathfunc::max {*}$core_lengths] $length($ring_chain) $length(49) $length(50)]
set report [open [file join $::env(TOP_BUILD) scan_chains.txt] w]
foreach index [lsort -integer [array names length]] {
    puts $report "$index $length($index)"
}
close $report
if {$length(49) > 1000 || $length(50) > 1000} {
    error "scan stitch: a clk_tx chain is longer than 1,000 flops"
}

write_db [stage_file TOP_SCAN_DB scan.odb]
