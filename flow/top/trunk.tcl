source [file join [file dirname [info script]] trunk_plan.tcl]
set db [ord::get_db]

# placement on free sites
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc place_on_row {inst x y} {
    global occupied
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set free 0
        while {!$free && $x + $width <= [$box xMax]} {
            set free 1
            foreach cell $occupied {
                lassign $cell x0 y0 x1 y1
                if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $x + $width && $x1 > $x} {
                    set free 0
                    set x [expr {$x + $site}]
                    break
                }
            }
        }
        if {!$free} {
            break
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend occupied [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
        return
    }
    error "trunk: no free site at [expr {$x / $dbu}] [expr {$y / $dbu}] for [$inst getName]"
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    error "trunk: [$inst getName] has no clock pin"
}

# sinks of clk_core
set port_net [$block findNet clk_core]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
    }
}

# repeaters
# each output net takes its repeater's name with _net, since a netlist cannot
# hold a cell and a net of one name
set nets(clk_core) $port_net
foreach stage $trunk {
    lassign $stage name cell driver x y
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    set nets($name) [odb::dbNet_create $block ${name}_net]
    $nets($name) setSigType CLOCK
    [$inst findITerm Y] connect $nets($name)
    [$inst findITerm A] connect $nets([expr {$driver eq "" ? "clk_core" : $driver}])
    place_on_row $inst $x $y
}

# lane gates
foreach sink $sinks {
    $sink disconnect
}
set placed_gates 0
set placed_enables 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_gate_([0-7])\W} $name -> lane]} {
        continue
    }
    set column [expr {$lane % 4}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        place_on_row $inst {*}$gate_site($lane)
        [clock_pin $inst] connect $nets(clk_tap_$column)
        incr placed_gates
    } elseif {[regexp {gate_enable_q} $name]} {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        lassign $gate_site($lane) x y
        place_on_row $inst [expr {$x - $width - $site_width}] $y
        [clock_pin $inst] connect $nets($local_root($column))
        incr placed_enables
    }
}
if {$placed_gates != 8 || $placed_enables != 8} {
    error "trunk: found $placed_gates lane gates and $placed_enables enable flops, 8 of each expected"
}

# SRAM clocks
# each SRAM's clock pin is behind its own gate, which joins the column's
# local root in the pin's place
set placed_srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    regexp {u_hist_([0-7])} [$inst getName] -> lane
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "trunk: the clock pin of [$inst getName] has no clock gate"
    }
    [clock_pin $gate] connect $nets($local_root([expr {$lane % 4}]))
    incr placed_srams
}
if {$placed_srams != 8} {
    error "trunk: $placed_srams SRAM clock gates found, 8 expected"
}

# other registers
# they wait on the split's net until placement has put them in a column
foreach sink $sinks {
    if {[$sink getNet] eq "NULL"} {
        $sink connect $nets(clk_split)
    }
}

# held as built
# the split's net and the chains' last nets stay free, since registers join
# them after placement and the tree is built below them
foreach stage $trunk {
    set name [lindex $stage 0]
    set_dont_touch [get_cells $name]
    if {$name ne "clk_split" && ![string match clk_local_* $name]} {
        set_dont_touch [get_nets ${name}_net]
    }
}

# routing rule
create_ndr -name clk_trunk -width [list M1:M5 *1 M6:M7 $trunk_width M8:Pad *1] \
    -spacing [list M1:M5 *1 M6:M7 $trunk_spacing M8:Pad *1]
foreach name [array names nets] {
    if {![string match clk_local_* $name]} {
        assign_ndr -ndr clk_trunk -net [$nets($name) getName]
    }
}
puts [format "trunk: %d repeaters, %d lane gates, %d sinks of clk_core" \
    [llength $trunk] $placed_gates [llength $sinks]]
