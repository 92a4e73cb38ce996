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
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend port_nets [$net getName]
            lappend gates $inst
            break
        }
    }
}

# gates among their registers
# Each FIFO entry holds every carrier's bits, which the placer spreads along
# the whole spine beside their histories, while the entry's gate stays by
# the write pointer in the west end. A gate moved to the median of its
# registers roots a tree half as long, and the clk_tx tree reaches it from
# the bus's pins without crossing to the west end.
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
foreach gate $gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    $gate setLocation [median $xs] [median $ys]
    $gate setPlacementStatus PLACED
}
detailed_placement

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
# tree short. The trees behind the FIFO's gates are built first, so that the
# port trees are balanced against them: built together, the capture registers
# were clocked 210 ps before the FIFO entries they feed, and every entry's
# input needed that much hold delay.
set tree_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [lrange $port_nets 2 end] -max_skew 30 -buf_list $tree_cells \
    -root_buf BUFx16f_ASAP7_75t_SL
clock_tree_synthesis -clk_nets [lrange $port_nets 0 1] -max_skew 30 -buf_list $tree_cells \
    -root_buf BUFx16f_ASAP7_75t_SL

# SRAM clocks
# Each SRAM is clocked from its column's leaf root through two buffers of its
# own, one beside the root's driver and one at the SRAM's clock pin, which
# lies about 42 um from the tap at one end of the pin edge. Two stages take
# about as long as the leaf tree's first level and its wire, so the SRAM is
# clocked with the lane flops, a little before the spine's registers that
# feed it.
proc place_near {inst x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        if {$best eq "" || abs([$box yMin] - $y) < abs($best - $y)} {
            set best [$box yMin]
        }
    }
    $inst setLocation $x $best
    $inst setPlacementStatus PLACED
}

set sram_cells {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach sram $srams {
    regexp {u_hist_([0-7])} [$sram getName] -> lane
    set root [$block findNet [lindex $leaf_nets [expr {$lane % 4}]]]
    set root_driver ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_driver [$iterm getInst]
        }
    }
    set pin [[$sram findITerm clk] getBBox]
    set net $root
    foreach stage {0 1} {
        set name clk_sram_${lane}_$stage
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_cells $stage]] $name]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        if {$stage == 0} {
            place_near $buffer {*}[$root_driver getLocation]
        } else {
            place_near $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
    }
    [$sram findITerm clk] connect $net
    puts [format "cts: %s on %s through two buffers" [$sram getName] [$root getName]]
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
