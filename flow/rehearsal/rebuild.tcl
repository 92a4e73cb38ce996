source [file join [file dirname [info script]] .. top corners.tcl]

set from $::env(REHEARSAL_FROM)
set patch $::env(REHEARSAL_PATCH)
set rehearsal_reports $build/reports/rehearsal
file mkdir $rehearsal_reports
set report [open $build/rehearsal_report.txt w]
proc stop {text} {
    puts "rehearsal: $text"
    exit 1
}
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $from/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set db [ord::get_db]
set block [ord::get_db_block]

# layout before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires_before [$net getName] [$wire getLength]
    }
}

# routing settings of the routed top
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental

source $patch

# nets whose pins change
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc patch_net {kind name group} {
    if {$kind eq "tie"} {
        set name ${group}_$name
    }
    set net [$::block findNet $name]
    if {$kind eq "new" && $net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    if {$net eq "NULL"} {
        stop "layout net $name not found"
    }
    return $net
}

# Spare gates and their tie nets are dont_touch, which the database
# enforces on every connection, so each is released for its own change and
# held again after it.
proc hold_spare {inst group flag} {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $flag
    }
    foreach side {high low} {
        [$::block findNet ${group}_$side] setDoNotTouch $flag
    }
}

# spares
set used {}
set spare_flops {}
set loads {}
foreach cell $rehearsal_cells {
    lassign $cell name master replaced pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "spare $name not found"
    }
    if {[[$inst getMaster] getName] ne $master} {
        stop "spare $name is a [[$inst getMaster] getName], not a $master"
    }
    if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
        stop "$name is not a spare"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] || [$net getName] ni [list ${group}_high ${group}_low]} {
            stop "spare $name is in use ([[$iterm getMTerm] getName] on [$net getName])"
        }
    }
    hold_spare $inst $group 0
    foreach {pin reference} $pins {
        lassign $reference kind net_name
        set iterm [$inst findITerm $pin]
        set net [patch_net $kind $net_name $group]
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        # the revision byte's nets are dont_touch too
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $kept
        touch $net
        if {$kind ne "tie" && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    hold_spare $inst $group 1
    lappend used $inst
    if {$replaced ne ""} {
        lappend spare_flops [list $inst $replaced $group]
    }
}

# data inputs of the changed registers
foreach connect $rehearsal_connects {
    lassign $connect name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "register $name not found"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set net [patch_net {*}$reference {}]
    $iterm connect $net
    touch $net
    lappend loads $iterm
    note "rehearsal endpoint: $name/$pin to [$net getName]"
}

# clock of the spare flops
# Each spare flop joins the nearest leaf net of the clk_core tree that
# reaches flops without a clock gate and has fewer sinks than the fullest
# such leaf, so the rest of the tree stays as built. Its scan pins stay
# tied, which keeps it outside the chains.
proc clock_root {net} {
    set gated 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
            set gated 1
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list "" $gated]
        }
        set net [$input getNet]
    }
}
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set leaves {}
set fullest 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" \
                && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [clock_root $net] root gated
    if {$root ne "clk_core" || $gated} {
        continue
    }
    set fullest [expr {max($fullest, $sinks)}]
    lappend leaves [list $net $driver $sinks]
}
foreach item $spare_flops {
    lassign $item flop replaced group
    lassign [inst_center $flop] fx fy
    set best {}
    foreach leaf $leaves {
        lassign $leaf net driver sinks
        if {$sinks >= $fullest} {
            continue
        }
        lassign [inst_center $driver] bx by
        set distance [expr {abs($bx - $fx) + abs($by - $fy)}]
        if {[llength $best] == 0 || $distance < [lindex $best 0]} {
            set best [list $distance $net $driver $sinks]
        }
    }
    if {[llength $best] == 0} {
        stop "no clk_core leaf with room for [$flop getName]"
    }
    lassign $best distance net driver sinks
    set clock [$flop findITerm CLK]
    touch [$clock getNet]
    hold_spare $flop $group 0
    $clock disconnect
    $clock connect $net
    hold_spare $flop $group 1
    touch $net
    lappend loads $clock
    note [format "rehearsal clock: %s on %s (buffer %s, %d sinks before, %.1f um away; fullest leaf %d)" \
        [$flop getName] [$net getName] [$driver getName] $sinks [expr {$distance / 1000.0}] $fullest]

    # the replaced flop keeps its own cone and its place in the scan chain
    set old [$block findInst $replaced]
    if {$old eq "NULL"} {
        stop "register $replaced not found"
    }
    set reached {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend reached "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    note "rehearsal flop: [$flop getName] stands in for $replaced, whose output still reaches [join $reached {, }]"
}

foreach inst $used {
    note "rehearsal spare: [$inst getName] [[$inst getMaster] getName]"
}

# reach of the new connections
# Every pin that the change connects must lie within the spare plan's reach
# of another pin of its net, where the router joins it, or the change hangs
# a long wire on a driver that was not sized for it.
set reach $::env(REHEARSAL_REACH)
if {![string is double -strict $reach] || $reach <= 0} {
    stop "REHEARSAL_REACH is not a distance: '$reach'"
}
set dbu [$block getDbUnitsPerMicron]
set longest 0.0
set beyond 0
foreach iterm $loads {
    set net [$iterm getNet]
    lassign [inst_center [$iterm getInst]] lx ly
    set shortest ""
    foreach other [$net getITerms] {
        if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [inst_center [$other getInst]] ox oy
        set length [expr {(abs($ox - $lx) + abs($oy - $ly)) / double($dbu)}]
        if {$shortest eq "" || $length < $shortest} {
            set shortest $length
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set ox [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set oy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set length [expr {(abs($ox - $lx) + abs($oy - $ly)) / double($dbu)}]
        if {$shortest eq "" || $length < $shortest} {
            set shortest $length
        }
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$shortest eq ""} {
        stop "net [$net getName] has no pin but $pin"
    }
    set longest [expr {max($longest, $shortest)}]
    if {$shortest > $reach} {
        puts [format "rehearsal: net %s reaches %s over %.1f um from its nearest pin, beyond the reach of %s um" \
            [$net getName] $pin $shortest $reach]
        incr beyond
    }
}
if {$beyond > 0} {
    stop "$beyond new connections beyond the reach of $reach um"
}
note [format "rehearsal connections: %d, the longest %.1f um from its net's nearest pin (reach %s um)" \
    [llength $loads] $longest $reach]

# routes of the touched nets
set destroyed 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "rehearsal nets touched: [dict size $touched], wires removed from $destroyed"
global_route -end_incremental

file delete $rehearsal_reports/route_drc.rpt
if {[catch {detailed_route -output_drc $rehearsal_reports/route_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7} message]} {
    stop "detailed route stopped: $message"
}
if {![file exists $rehearsal_reports/route_drc.rpt]} {
    stop "the router wrote no violation report"
}
set violations [report_entries $rehearsal_reports/route_drc.rpt]
note "rehearsal detailed route: $violations violations left"

# rules on the routed change
file delete $rehearsal_reports/drc.rpt
drt::check_drc -output_file $rehearsal_reports/drc.rpt
if {![file exists $rehearsal_reports/drc.rpt]} {
    stop "the DRC check wrote no report"
}
set markers [report_entries $rehearsal_reports/drc.rpt]
set antennas [check_antennas -report_file $rehearsal_reports/antennas.txt]
note "rehearsal finish: $markers DRC markers, $antennas antenna nets"

write_db [stage_file TOP_FINAL_DB final.odb]
write_def [stage_file TOP_FINAL_DEF final.def]
write_verilog [stage_file TOP_FINAL_NETLIST final.v]

# figures against the routed top
set added 0
set moved {}
set resized {}
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set after $name 1
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    }
    if {[lindex $old 0] ne [lindex $state 0]} {
        lappend resized $name
    }
}
set removed 0
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
    set name [$net getName]
    if {(![dict exists $wires_before $name] && $length ne "") || \
            ([dict exists $wires_before $name] && [dict get $wires_before $name] ne $length)} {
        incr rerouted
    }
}
note "rehearsal figures: [llength $used] spares used, $added cells added, $removed removed, [llength $moved] moved,\
    [llength $resized] resized, $rerouted nets of changed length"
if {$violations + $markers + $antennas + [llength $moved] + [llength $resized] + $added + $removed > 0} {
    close $report
    stop "the change is not metal-only or not clean"
}

# extracted parasitics and a first reading at both corners
# The port budgets' reference registers are chosen as the constraints are
# read, so they are read again on the extracted layout, as at the top's
# finish.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file TOP_FINAL_SPEF final.spef]
read_spef [stage_file TOP_FINAL_SPEF final.spef]
read_sdc $::env(TOP_SDC)
read_spef [stage_file TOP_FINAL_SPEF final.spef]
foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    note [format "rehearsal final %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}
report_checks -path_delay max -corner slow -through [get_nets rehearsal_net_*] \
    -group_path_count 10 -endpoint_path_count 1 -digits 1 > $rehearsal_reports/rebuilt_setup.txt
close $report
