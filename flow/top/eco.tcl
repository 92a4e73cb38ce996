source [file join [file dirname [info script]] corners.tcl]

read_db [stage_file TOP_ROUTED_DB routed.odb]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}
unset_dont_use {HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set eco_reports $build/reports/eco
file mkdir $eco_reports

# parasitics
# Sign-off's own extraction, one file a corner, where TOP_ECO_PARASITICS
# names its folder, else the flow's. Each corner reads its file on its own,
# because one read for both left the fast corner's hold a few ps off.
if {[info exists ::env(TOP_ECO_PARASITICS)] && $::env(TOP_ECO_PARASITICS) ne ""} {
    set spef(slow) [file join $::env(TOP_ECO_PARASITICS) slow.spef]
    set spef(fast) [file join $::env(TOP_ECO_PARASITICS) fast.spef]
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_reports/routed.spef
    set spef(slow) $eco_reports/routed.spef
    set spef(fast) $eco_reports/routed.spef
}
proc read_parasitics {} {
    foreach corner {slow fast} {
        if {![file readable $::spef($corner)]} {
            error "eco: $::spef($corner) is missing"
        }
        read_spef -corner $corner $::spef($corner)
    }
}
read_parasitics
set stage eco_before
source [file join [file dirname [info script]] .. lane report.tcl]

# late column trees
# Routing can slow a column's leaf tree well past its estimate where the
# tree runs through the crowded rows beside the clk_tx region (column 1
# came out 37 ps later than after the tree was built, and flat skew 109 ps
# against 100). Where a column's latest register is over 85 ps after the
# top's mean, its RVT tree buffers are swapped to their LVT twins, which
# keeps every cell and wire where it stands.
source [file join [file dirname [info script]] clock_sinks.tcl]
set top_mean [mean_clock_arrival clk_core slow]
foreach tap {0 1 2 3 west} {
    set stage 0
    while {[$block findInst clk_local_${tap}_[expr {$stage + 1}]] ne "NULL"} {
        incr stage
    }
    set tree {}
    set latest 0.0
    set nets [list [[[$block findInst clk_local_${tap}_$stage] findITerm Y] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend tree $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
        }
    }
    if {$latest - $top_mean <= 85.0} {
        continue
    }
    set swapped 0
    foreach inst $tree {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            incr swapped
        }
    }
    puts [format "eco clock: column %s latest register %.1f ps, %.1f ps after the mean, %d tree buffers to LVT" \
        $tap $latest [expr {$latest - $top_mean}] $swapped]
}

# late and early gated trees
# A clock gate's registers can stand far from the gate, where its tree
# spans the die, and the flat clock skew is set by the latest and earliest
# of them (u_hist_3's packer tree 88.5 ps after the top's mean, the summer's
# column 3 gates 15 to 21 ps before it, flat skew 108.9 ps against 100).
# A gate whose latest register is over 85 ps after the mean takes its SLVT
# twin (23.7 ps earlier), and the SLVT buffers of a gate whose earliest
# register is over 12 ps before the mean take their RVT twins (16.4 ps
# later). Every cell and wire stays where it stands.
proc gated_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
proc vt_twin {inst vt} {
    set name [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$vt" twin] && $twin ne $name} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        return 1
    }
    return 0
}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_g* [$gate getName]]} {
        continue
    }
    set clock_pin [get_pins [string map {[ \\[ ] \\]} [$gate getName]]/CLK]
    if {[lsearch -exact [lmap domain [get_property $clock_pin clocks] {get_full_name $domain}] clk_core] < 0} {
        continue
    }
    set pins [gated_registers $gate]
    if {[llength $pins] == 0} {
        continue
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $top_mean}]
    set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $top_mean}]
    if {$latest > 85.0 && [vt_twin $gate SL]} {
        puts [format "eco clock: gate %s latest register %.1f ps after the mean, to SLVT" [$gate getName] $latest]
    } elseif {$earliest < -12.0} {
        set swapped 0
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^BUF.*_SL$} [[$inst getMaster] getName]]} {
                    incr swapped [vt_twin $inst R]
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        puts [format "eco clock: gate %s earliest register %.1f ps before the mean, %d tree buffers to RVT" \
            [$gate getName] [expr {-$earliest}] $swapped]
    }
}

# late port registers
# Sign-off holds each register that a port reaches to 5% of the period
# around the mean arrival, and a chain's first or last register can stand
# in the rows beside the clk_tx region, at the far end of a column's leaf
# tree (a FIFO read register came 46.8 ps after the mean). Where a register
# that a data port reaches through buffers alone, or that drives an output
# through buffers alone, comes over 40 ps after the mean, it leaves its
# leaf buffer for the net that drives that buffer, one level up the tree,
# unless that net comes before the top's earliest register, where the
# register would widen the flat clock skew (one of a scan chain came 7.6 ps
# before it, and flat skew to 100.2 ps).
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk_|rst_|scan_en$|test_mode$)} [$bterm getName]]} {
            continue
        }
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    if {([$bterm getIoType] eq "INPUT") == [$iterm isInputSignal]} {
                        set next [expr {[$iterm isInputSignal] ? "Y" : "A"}]
                        lappend nets [[$inst findITerm $next] getNet]
                    }
                } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]
                          && [[$iterm getMTerm] getName] in {D SI QN Q}} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    dict values $found
}

# routed layout as it stands
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# legalization of what changed since a snapshot
# Cells of the snapshot's master are locked, so only new and resized cells
# move.
proc legalize_changed {snapshot} {
    set block [ord::get_db_block]
    set held [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $snapshot [$inst getName]] && [lindex [dict get $snapshot [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            dict set held [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $held {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement
}

set before [placement_snapshot]

# repair on the extracted layout
# The margins are those of the route step. Cells that stand keep their
# places while the new and resized ones are legalized.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# late port registers one level up
set earliest [expr {$top_mean}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || [string match spare_g* [$inst getName]]} {
        continue
    }
    set pin [get_pins [string map {[ \[ ] \]} [$inst getName]]/CLK]
    if {[lsearch -exact [lmap domain [get_property $pin clocks] {get_full_name $domain}] clk_core] >= 0} {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
}
set rehung [dict create]
foreach register [port_registers] {
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$register getName]]/CLK]
    set late [expr {[get_property $pin arrival_max_rise] - $top_mean}]
    if {$late <= 40.0 || [lsearch -exact [lmap domain [get_property $pin clocks] {get_full_name $domain}] clk_core] < 0} {
        continue
    }
    set leaf ""
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "" || ![string match clkbuf_* [$leaf getName]]} {
        puts [format "eco clock: port register %s %.1f ps after the mean, on no leaf buffer" [$register getName] $late]
        continue
    }
    set above [get_property [get_pins [string map {[ \[ ] \]} [$leaf getName]]/A] arrival_max_rise]
    if {$above < $earliest + 2.0} {
        puts [format "eco clock: port register %s %.1f ps after the mean, stays, the net above comes at %.1f ps" \
            [$register getName] $late $above]
        continue
    }
    set old [$clock getNet]
    set new [[$leaf findITerm A] getNet]
    $clock disconnect
    $clock connect $new
    dict set rehung [$old getName] 1
    dict set rehung [$new getName] 1
    puts [format "eco clock: port register %s %.1f ps after the mean, from %s to %s" \
        [$register getName] $late [$old getName] [$new getName]]
}

source [file join [file dirname [info script]] bus_nets.tcl]
set bus_nets [reference_bus_nets]
set_dont_touch $bus_nets
repair_timing -setup -setup_margin 10 -skip_cell_moves
unset_dont_touch $bus_nets

# Ends that meet the margin already are to be left as they are (the hook's
# options), because padding them took setup slack from paths that the
# repair above had closed.
set_port_hold_margin $port_hold_margin
repair_timing -hold -hold_margin 15 {*}$hold_repair_options
set_port_hold_margin 0

# setup lost to the hold cells, by sizes and threshold voltages alone
set_dont_touch $bus_nets
repair_timing -setup -setup_margin 10 -sequence "sizeup,vt_swap"
unset_dont_touch $bus_nets

# slew and load of the repaired nets, on their global routes
# A cell resized where the rows beside the clk_tx region are full is placed
# far from its driver or load. Hold repair moved a hold buffer 60 um from
# the scan flop that drives it; the placement estimate gave that wire
# 216 ps of slew and sign-off's extraction 329 ps, over the 320 ps limit.
# The changed nets are therefore routed globally, once legal, and repaired
# on those routes, and the repair's own cells are legalized in turn.
legalize_changed $before
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set legal [placement_snapshot]
repair_design -slew_margin 20 -cap_margin 20
legalize_changed $legal

# routes of the touched nets
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name flag} $rehung {
    dict set touched $name 1
}
dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells new,\
    resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco_reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts "eco detailed route: [report_entries $eco_reports/drc.rpt] violations left"
write_db [stage_file TOP_ECO_DB eco.odb]

# timing after
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_reports/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_reports/eco.spef
}
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $eco_reports/eco.spef
}
set stage eco
source [file join [file dirname [info script]] .. lane report.tcl]
