source [file join [file dirname [info script]] .. top corners.tcl]

set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set prefix eco1
set eco_reports $build/reports/eco
file mkdir $eco_reports
set report [open $build/eco_report.txt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set db [ord::get_db]
set block [ord::get_db_block]

# released layout as it stands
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

# routing settings of the released top
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental

# patch from the changed netlist
source $patch
foreach endpoint $eco_endpoints {
    note "eco endpoint: [lindex $endpoint 1] [lindex $endpoint 0]"
}

proc patch_net {reference} {
    lassign $reference kind names
    set name [lindex $names 0]
    set net [$::block findNet $name]
    if {$kind eq "new"} {
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        lappend ::new_nets $net
    } elseif {$net eq "NULL"} {
        error "eco: layout net $name not found"
    }
    return $net
}

set new_nets {}
set copies [dict create]
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master source pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
        if {[lindex $reference 0] eq "db" && [llength [lindex $reference 1]] > 1} {
            dict set copies "$name $pin" [lindex $reference 1]
        }
    }
    lappend new_insts $inst
}

# new flops, clocked once placed
# The new flop is the plain flop of the synthesized netlist and stays out of
# the scan chains, which keeps every chain net and the scan record of the
# release. Its state is read through TOP_STATUS.
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
        if {[lindex $reference 0] ne "clock"} {
            [$inst findITerm $pin] connect [patch_net $reference]
        }
    }
    lappend new_insts $inst
    lappend new_flops $inst
}

# data inputs of the changed registers
set released_nets {}
foreach connect $eco_connects {
    lassign $connect name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released_nets [$old getName]
    }
    $iterm connect [patch_net $reference]
}
global_connect

# placement targets
# Each new cell goes to the mean place of the pins that it shares nets
# with, a few rounds over, with a shared net counted at its driver.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
array set target {}
array unset is_new
foreach inst $new_insts {
    set is_new([$inst getName]) 1
}
proc net_point {net self} {
    set points {}
    if {[lsearch -exact $::new_nets $net] < 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [list [inst_center [$iterm getInst]]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            return [list [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
        }
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $self || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[info exists ::is_new([$inst getName])]} {
            if {[info exists ::target([$inst getName])]} {
                lappend points $::target([$inst getName])
            }
        } else {
            lappend points [inst_center $inst]
        }
    }
    return $points
}
proc place_targets {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $::new_insts {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
                    lappend points {*}[net_point $net $inst]
                }
            }
            if {[llength $points] == 0} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set ::target([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
place_targets 30

# nearest copy of each shared signal
# Repair left buffered copies of many released nets. A new cell takes the
# copy whose driver lies nearest to it, so that no far flop or buffer gets a
# long extra wire.
proc choose_copies {} {
    set switched 0
    dict for {key names} $::copies {
        lassign $key name pin
        set inst [$::block findInst $name]
        lassign $::target($name) tx ty
        set best {}
        foreach candidate $names {
            set net [$::block findNet $candidate]
            if {$net eq "NULL"} {
                continue
            }
            set points [net_point $net $inst]
            if {[llength $points] == 0} {
                continue
            }
            lassign [lindex $points 0] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {[llength $best] == 0 || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        set iterm [$inst findITerm $pin]
        if {[llength $best] > 0 && [lindex $best 1] ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect [lindex $best 1]
            incr switched
        }
    }
    return $switched
}
set switched [choose_copies]
place_targets 10
incr switched [choose_copies]
place_targets 10
note "eco copies: $switched pins moved to a nearer copy of their signal"

# dead gates
# Only the nets that the changed registers let go are followed, so that
# loads that the released layout leaves open stay as they are.
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER)} [$master getName]]}
}
set dead {}
set holes {}
set losing_nets {}
set pending $released_nets
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {$loaded} {
        lappend losing_nets $name
        continue
    }
    if {$driver eq "" || ![is_logic $driver]} {
        continue
    }
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && $other ne $net} {
            foreach load [$other getITerms] {
                if {[$load isInputSignal]} {
                    set busy 1
                }
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [$other getName]
        }
    }
    if {$busy} {
        continue
    }
    lappend dead "[$driver getName] [[$driver getMaster] getName]"
    set box [$driver getBBox]
    lappend holes [list [$box xMin] [$box yMin] [$box xMax]]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend pending {*}$inputs
}
foreach gate $dead {
    note "eco dead gate: $gate"
}

# free sites under fill
# Fill is all that covers the free sites of a finished row, so a run of
# abutting fillers and sites of dead gates is a gap that a new cell can
# take. Only the fillers under a new cell are removed.
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_bottom [lindex $rows 0 0]
array set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set index [expr {([$box yMin] - $row_bottom) / $row_height}]
        lappend fill($index) [list [$box xMin] [$box xMax] $inst]
    }
}
foreach hole $holes {
    lassign $hole low bottom high
    lappend fill([expr {($bottom - $row_bottom) / $row_height}]) [list $low $high ""]
}
foreach index [array names fill] {
    set fill($index) [lsort -integer -index 0 $fill($index)]
}

proc fill_runs {index} {
    set runs {}
    set run {}
    foreach filler $::fill($index) {
        lassign $filler low high
        if {[llength $run] > 0 && $low == [lindex $run 1]} {
            lset run 1 $high
        } else {
            if {[llength $run] > 0} {
                lappend runs $run
            }
            set run [list $low $high]
        }
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    return $runs
}

set removed_fill {}
set order [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $new_insts]
foreach inst $order {
    lassign $target([$inst getName]) tx ty
    set width [[$inst getMaster] getWidth]
    set near [expr {int(round(($ty - $row_height / 2.0 - $row_bottom) / $row_height))}]
    set best {}
    for {set reach 0} {$reach < 40 && [llength $best] == 0} {incr reach 8} {
        for {set index [expr {$near - $reach - 8}]} {$index <= $near + $reach + 8} {incr index} {
            if {![info exists fill($index)]} {
                continue
            }
            set y [expr {$row_bottom + $index * $row_height}]
            foreach run [fill_runs $index] {
                lassign $run low high
                if {$high - $low < $width} {
                    continue
                }
                set x [expr {$tx - $width / 2.0}]
                set x [expr {max($low, min($high - $width, $x))}]
                set x [expr {$low + int(round(($x - $low) / $site_width)) * $site_width}]
                if {$x + $width > $high} {
                    set x [expr {$x - $site_width}]
                }
                set cost [expr {abs($x + $width / 2.0 - $tx) + abs($y + $row_height / 2.0 - $ty)}]
                if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                    set best [list $cost $index $x $y]
                }
            }
        }
    }
    if {[llength $best] == 0} {
        error "eco: no free sites near [$inst getName]"
    }
    lassign $best cost index x y
    set orient [lindex [lsearch -inline -integer -index 0 $rows $y] 1]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set kept {}
    foreach filler $fill($index) {
        lassign $filler low high filler_inst
        if {$low >= $x + $width || $high <= $x} {
            lappend kept $filler
        } elseif {$filler_inst ne ""} {
            lappend removed_fill [$filler_inst getName]
            odb::dbInst_destroy $filler_inst
        } else {
            if {$low < $x} {
                lappend kept [list $low $x ""]
            }
            if {$high > $x + $width} {
                lappend kept [list [expr {$x + $width}] $high ""]
            }
        }
    }
    set fill($index) [lsort -integer -index 0 $kept]
}
note "eco fill removed: [llength $removed_fill] fillers"
puts $report "eco fill removed names: $removed_fill"

# legal placement with every released cell held
set held [dict create]
foreach inst [$block getInsts] {
    if {![info exists is_new([$inst getName])]} {
        dict set held [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} {
        $inst setPlacementStatus [dict get $held [$inst getName]]
    }
}
check_placement
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    note [format "eco placed: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# clock of the new flops
# Each new flop joins the nearest leaf net of the clk_core tree that reaches
# flops without a clock gate and has no more sinks than the fullest such
# leaf, so the rest of the tree stays as built.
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
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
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
foreach flop $new_flops {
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
        error "eco: no clk_core leaf with room for [$flop getName]"
    }
    lassign $best distance net driver sinks
    [$flop findITerm CLK] connect $net
    note [format "eco clock: %s on %s (buffer %s, %d sinks before, %.1f um away; fullest leaf %d)" \
        [$flop getName] [$net getName] [$driver getName] $sinks [expr {$distance / 1000.0}] $fullest]
}

# routes of the touched nets
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name $losing_nets {
    dict set touched $name 1
}
set destroyed 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "eco nets touched: [dict size $touched], wires removed from $destroyed"
global_route -end_incremental

detailed_route -output_drc $eco_reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
note "eco detailed route: [report_entries $eco_reports/route_drc.rpt] violations left"

# fill and rules, as at the finish of the released top
filler_placement -prefix ${prefix}_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
file delete $eco_reports/drc.rpt
drt::check_drc -output_file $eco_reports/drc.rpt
if {![file exists $eco_reports/drc.rpt]} {
    error "eco: the DRC check wrote no report"
}
set markers [report_entries $eco_reports/drc.rpt]
set antennas [check_antennas -report_file $eco_reports/antennas.txt]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr floating
        }
    }
}
set grids 0
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -error_file $eco_reports/grid_$supply.txt} message]} {
        puts "eco: $supply grid: $message"
        incr grids
    }
}
note "eco finish: $markers DRC markers, $antennas antenna nets, $floating supply pins open, $grids grids broken"

write_db [stage_file TOP_FINAL_DB final.odb]
write_def [stage_file TOP_FINAL_DEF final.def]
write_verilog [stage_file TOP_FINAL_NETLIST final.v]

# figures against the released layout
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
set removed {}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $length} {
        if {$length ne ""} {
            incr rerouted
        }
    }
}
set removed_logic [expr {[llength $removed] - [llength $removed_fill]}]
note "eco cells: [llength $new_insts] added by the patch, [llength $dead] dead gates removed, [llength $removed_fill] fillers removed"
note "eco figures: $added cells added, [llength $removed] removed ($removed_logic logic, [llength $removed_fill] fill),\
    [llength $moved] moved, [llength $resized] resized, $rerouted nets rerouted"
foreach name $moved {
    note "eco moved: $name"
}
foreach name $resized {
    note "eco resized: $name"
}

# final timing, extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file TOP_FINAL_SPEF final.spef]
read_spef [stage_file TOP_FINAL_SPEF final.spef]
read_sdc $::env(TOP_SDC)
read_spef [stage_file TOP_FINAL_SPEF final.spef]
set stage eco
source [file join [file dirname [info script]] .. lane report.tcl]
set failing 0
foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    note [format "eco final $corner: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr failing
    }
}
# Each pin's paths are sorted by slack, because unsorted they come group by
# group and a pin that a reset port also reaches gave its path delay path first.
foreach connect $eco_connects {
    set pin [string map {[ \\[ ] \\]} [lindex $connect 0]]/[lindex $connect 1]
    foreach corner {slow fast} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -to [get_pins $pin] -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin] -sort_by_slack] 0] slack]
        note [format "eco path $corner: %s setup %.1f ps, hold %.1f ps" $pin $setup $hold]
    }
}
report_checks -path_delay max -corner slow -through [get_nets ${prefix}_net_*] \
    -group_path_count 10 -endpoint_path_count 1 -digits 1 > $eco_reports/patch_setup.txt
close $report

if {$markers + $antennas + $floating + $grids + $failing > 0} {
    exit 1
}
