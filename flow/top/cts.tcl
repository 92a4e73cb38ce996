source [file join [file dirname [info script]] corners.tcl]

read_db [stage_file TOP_SCAN_DB scan.odb]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# leaf roots
# the last buffer of each chain below a column tap or the west tap
set leaf_nets {}
foreach tap {0 1 2 3 west} {
    set stage 0
    while {[$block findInst clk_local_${tap}_[expr {$stage + 1}]] ne "NULL"} {
        incr stage
    }
    lappend leaf_nets [[[[$block findInst clk_local_${tap}_$stage] findITerm Y] getNet] getName]
}

# clk_tx and clk_ring have no trunk, so their trees start at the ports
set port_nets {clk_tx clk_ring}

# gated branches
# A net behind a clock gate gets a tree only if it is listed. The lane gates
# drive one pin each and stay as they are.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend port_nets [$net getName]
            break
        }
    }
}

# SRAM clocks off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers, so their pins join the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# leaf trees
# The trees are planned with M5's values, as in the lane, and the trunk and
# chains above the leaf roots are left as built. RVT buffers bring the top's
# registers to about the lanes' flops.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -max_skew 30 \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R

# clk_tx and clk_ring trees
# The reference bus is timed from the clk_tx pin, so its capture registers
# need hold delay of about the clk_tx insertion, and SLVT buffers keep that
# tree short.
clock_tree_synthesis -clk_nets $port_nets -max_skew 30 \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own, driven from the level above the leaf
# buffer nearest its clock pin, in place of one more level, so that it is
# clocked about with the registers of its column.
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc tree_root {net roots} {
    while {$net ne "NULL" && [lsearch -exact $roots [$net getName]] < 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] findITerm A]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set net [$driver getNet]
    }
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    if {[[$output getNet] getSigType] eq "CLOCK" && [clocks_registers [$output getNet]]} {
        lappend leaves $inst
    }
}
set rows [$block getRows]
foreach sram $srams {
    set pin [[$sram findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    regexp {u_hist_([0-7])} [$sram getName] -> lane
    set root [lindex $leaf_nets [expr {$lane % 4}]]
    set nearest ""
    set best -1
    foreach leaf $leaves {
        if {[tree_root [[$leaf findITerm A] getNet] $leaf_nets] ne $root} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf buffer of $root for [$sram getName]"
    }
    set source [[$nearest findITerm A] getNet]
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set source [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set name clk_sram_[string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set row_y ""
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        if {$row_y eq "" || abs([$box yMin] - $y) < abs($row_y - $y)} {
            set row_y [$box yMin]
        }
    }
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, %.1f um from its pin" [$sram getName] [$source getName] \
        [expr {double($best) / $dbu}]]
}
detailed_placement
global_connect

# scan enable and test mode
# The functional constraints hold both constant, so repair never sees the
# slew of their trees, which sign-off checks all the same. Their trees are
# repaired with both left free.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

# constraints again
# The port budgets count from the mean arrival at the registers, which exists
# only once the trees stand.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
set stage cts_built
source [file join [file dirname [info script]] .. lane report.tcl]

# timing repair
# Hold repair may add buffers up to half the cell count: the reference bus
# alone needs about the clk_tx insertion at each of its 193 inputs.
repair_timing -setup
repair_timing -hold -hold_margin 15 -max_buffer_percent 50
detailed_placement
check_placement
estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] .. lane report.tcl]

# insertion
source [file join [file dirname [info script]] clock_report.tcl]

write_db [stage_file TOP_CTS_DB cts.odb]
