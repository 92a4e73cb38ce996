source [file join [file dirname [info script]] corners.tcl]

read_db [stage_file TOP_SCAN_DB scan.odb]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}
# The kit's hold buffer HB4xp67 gives hold repair 34 ps at the fast corner
# on the area of a BUFx4, which gives 17.
unset_dont_use {HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] taps.tcl]

# leaf roots
# the last buffer of each chain below a column tap or the west tap
set leaf_nets {}
foreach tap {0 1 2 3 west} {
    set stage 0
    while {[$block findInst clk_local_${tap}_[expr {$stage + 1}]] ne "NULL"} {
        incr stage
    }
    set leaf_net($tap) [[[$block findInst clk_local_${tap}_$stage] findITerm Y] getNet]
    lappend leaf_nets [$leaf_net($tap) getName]
}

proc driver_of {iterm} {
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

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

proc clock_buffer {name cell driver} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# clock gates
# The FIFO's entry gates belong to clk_tx, each SRAM's gate drives only its
# clock pin, and the rest are the top's gates of clk_core. The lane gates
# drive one pin of their lane each and stay as they are.
set tx_gates {}
foreach iterm [clock_sinks [$block findNet clk_tx]] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend tx_gates [$iterm getInst]
    }
}
set core_gates {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $tx_gates $inst] >= 0} {
        continue
    }
    set loads [lmap iterm [input_pins [[$inst findITerm GCLK] getNet]] {[$iterm getInst] getMaster}]
    if {[llength $loads] == 1 && [[lindex $loads 0] getName] eq "fakeram_256x128"} {
        lappend sram_gates $inst
    } elseif {[lsearch -exact [lmap master $loads {$master isBlock}] 0] >= 0} {
        lappend core_gates $inst
    }
}
if {[llength $core_gates] != 26 || [llength $sram_gates] != 8 || [llength $tx_gates] != 8} {
    error "cts: [llength $core_gates] register gates, [llength $sram_gates] SRAM gates and\
        [llength $tx_gates] FIFO gates of clk_tx found, 26, 8 and 8 expected"
}

# gates among their registers
# Each clk_core gate stands at the centre of the registers behind it, where
# its tree reaches the farthest of them soonest, and its enable register on
# the sites west of it, so that the enable path runs over a few
# micrometres, as for the lane gates.
set enables {}
foreach gate $core_gates {
    set xs {}
    set ys {}
    foreach iterm [input_pins [[$gate findITerm GCLK] getNet]] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    place_near $gate [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set enable [driver_of [$gate findITerm ENA]]
    while {$enable ne "" && ![[$enable getMaster] isSequential] && [$enable findITerm A] ne "NULL"} {
        set enable [driver_of [$enable findITerm A]]
    }
    if {$enable eq "" || ![[$enable getMaster] isSequential]} {
        error "cts: the enable of [$gate getName] comes from no register"
    }
    lassign [$gate getLocation] x y
    place_near $enable [expr {$x - [[$enable getMaster] getWidth] - 54}] $y
    lappend enables $enable
}
detailed_placement

# Each enable register joins the leaf root of the column it now stands in,
# and the gates leave the clock until the trees stand.
foreach enable $enables {
    [$enable findITerm CLK] connect $leaf_net([tap_at [lindex [$enable getLocation] 0]])
}
foreach gate $core_gates {
    [$gate findITerm CLK] disconnect
}

# SRAM clocks off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers, so their gates join the register tree afterwards.
set sram_pins {}
foreach gate $sram_gates {
    lappend sram_pins [$gate findITerm CLK]
    [$gate findITerm CLK] disconnect
}

# trees behind the gates and leaf trees
# The trees are planned with M5's values, as in the lane, and the trunk and
# chains above the leaf roots are left as built. A net behind a gate gets a
# tree only if it is listed. The gates' trees are SLVT, like the port trees,
# and are built first, with the gates off the clock, because the tree
# builder balanced a gate's registers to the leaf tree's other registers
# only with the gate itself, not with its tree. RVT buffers bring the top's
# registers on the leaf trees to about the lanes' flops.
set core_nets [lmap gate $core_gates {[[$gate findITerm GCLK] getNet] getName}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $core_nets -max_skew 30 -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_SL

clock_tree_synthesis -clk_nets $leaf_nets -max_skew 30 \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R

# gates on the clock path
# Each clk_core gate is clocked from its column's tap, as the lane gates
# are, through a chain of its own of buffers beside the tap, whose length
# clocks the gate's registers closest to the mean of the column's other
# registers. Neither the leaf root nor the leaf tree takes a gate, because
# their buffers would be slowed for every register of the column. A stage
# is first taken at the delay of a local chain's stage and the gate itself
# at 35 ps, both at the slow corner, and every chain is then corrected once
# by the stages that its registers still miss.
proc arrival {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    get_property [get_pins $name] arrival_max_rise
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    expr {$total / [llength $iterms]}
}

proc gate_chain {gate tap_buffer stages} {
    set block [ord::get_db_block]
    set name [regsub -all {\W+} [regsub {\.u_icg$} [$gate getName] {}] _]
    set tap_net [[$tap_buffer findITerm Y] getNet]
    $tap_net setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    for {set stage 0} {[set buffer [$block findInst clk_gate_${name}_$stage]] ne "NULL"} {incr stage} {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set net $tap_net
    lassign [$tap_buffer getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [clock_buffer clk_gate_${name}_$stage BUFx4_ASAP7_75t_R $net]
        place_near $buffer [expr {$x - 2000 - 1200 * $stage}] $y
        set net [[$buffer findITerm Y] getNet]
    }
    [$gate findITerm CLK] connect $net
    $tap_net setDoNotTouch 1
}

estimate_parasitics -placement
foreach tap {0 1 2 3 west} {
    set tap_buffer($tap) [$block findInst clk_tap_$tap]
    set tap_arrival($tap) [arrival [$tap_buffer($tap) findITerm Y]]
    set stages 0
    while {[$block findInst clk_local_${tap}_$stages] ne "NULL"} {
        incr stages
    }
    set stage_delay($tap) [expr {([arrival [[$block findInst clk_local_${tap}_[expr {$stages - 1}]] findITerm Y]] - \
        $tap_arrival($tap)) / $stages}]
    set target($tap) [mean_arrival [clock_sinks $leaf_net($tap)]]
    puts [format "cts: column %s, tap %.1f ps, chain stages %.1f ps, registers %.1f ps" \
        $tap $tap_arrival($tap) $stage_delay($tap) $target($tap)]
}
foreach gate $core_gates {
    [$gate findITerm CLK] connect $leaf_net([tap_at [lindex [$gate getLocation] 0]])
}
estimate_parasitics -placement
set gate_delay 35.0
foreach gate $core_gates {
    set tap [tap_at [lindex [$gate getLocation] 0]]
    set behind [expr {[mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]] - \
        [arrival [$gate findITerm GCLK]] + $gate_delay}]
    set chain_stages($gate) [expr {max(0, round(($target($tap) - $tap_arrival($tap) - $behind) / $stage_delay($tap)))}]
    gate_chain $gate $tap_buffer($tap) $chain_stages($gate)
}
detailed_placement
estimate_parasitics -placement
foreach gate $core_gates {
    set tap [tap_at [lindex [$gate getLocation] 0]]
    set miss [expr {[mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]] - $target($tap)}]
    set change [expr {round($miss / $stage_delay($tap))}]
    if {$change != 0 && $chain_stages($gate) - $change >= 0} {
        incr chain_stages($gate) [expr {-$change}]
        gate_chain $gate $tap_buffer($tap) $chain_stages($gate)
    }
    puts [format "cts: %s on the tap of column %s through %d buffers, %+.1f ps from the mean before the correction" \
        [$gate getName] $tap $chain_stages($gate) $miss]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_gate_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# clk_ring tree
# clk_ring has no trunk, so its tree starts at the port
clock_tree_synthesis -clk_nets clk_ring -max_skew 30 -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_SL

# clk_tx tree
# The reference bus is timed from the clk_tx pin, so the clk_tx insertion at
# its capture registers is hold delay on each of its 193 inputs. The tree is
# built by hand and kept shallow. The pin's wire runs straight down to a root
# buffer where the bus enters the region, which drives the FIFO's entry
# gates, standing together beside it, and one buffer for the registers on
# clk_tx itself, with a leaf buffer for each cluster of about 20 of them.
# Each gate drives a buffer beside it, and that a leaf buffer for each
# cluster of its entry. The buffer above the capture registers keeps them
# within sign-off's 91 ps of the mean clk_tx arrival, which the entries
# set: without it the earliest stood 91.2 ps ahead. The entries are clocked
# after the capture registers by less than the capture registers'
# clock-to-output.
proc clock_leaves {name net pins cell} {
    set block [ord::get_db_block]
    set placed [lsort -integer -index 1 [lmap pin $pins {list $pin {*}[[$pin getInst] getLocation]}]]
    set count [expr {([llength $placed] + 19) / 20}]
    set leaves {}
    for {set leaf 0} {$leaf < $count} {incr leaf} {
        set first [expr {$leaf * [llength $placed] / $count}]
        set last [expr {($leaf + 1) * [llength $placed] / $count - 1}]
        set group [lrange $placed $first $last]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$leaf]
        set leaf_net [odb::dbNet_create $block ${name}_${leaf}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        foreach entry $group {
            [lindex $entry 0] connect $leaf_net
        }
        place_near $buffer [median [lmap entry $group {lindex $entry 1}]] [median [lmap entry $group {lindex $entry 2}]]
        lappend leaves $buffer
    }
    return $leaves
}


set port_net [$block findNet clk_tx]
set tx_registers {}
foreach iterm [input_pins $port_net] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        error "cts: clk_tx already drives [[$iterm getInst] getName]"
    }
    $iterm disconnect
    if {[lsearch -exact $tx_gates [$iterm getInst]] < 0} {
        lappend tx_registers $iterm
    }
}
set pin_box [[lindex [[$block findBTerm clk_tx] getBPins] 0] getBBox]
set landing_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set tx_group [$block findGroup clk_tx]
set tx_box [lindex [[$tx_group getRegion] getBoundaries] 0]
set landing_y [expr {[$tx_box yMax] - 4 * 270}]
set root [clock_buffer tx_clock_root BUFx24_ASAP7_75t_SL $port_net]
place_near $root $landing_x [expr {$landing_y + 540}]
set root_net [[$root findITerm Y] getNet]
set capture [clock_buffer tx_clock_capture BUFx24_ASAP7_75t_SL $root_net]
place_near $capture $landing_x [expr {$landing_y + 270}]
set tx_cells [concat $root $capture \
    [clock_leaves tx_clock_leaf [[$capture findITerm Y] getNet] $tx_registers BUFx12f_ASAP7_75t_SL]]
set index 0
foreach gate $tx_gates {
    set column [expr {$index % 4 - 2}]
    set row [expr {$index / 4}]
    place_near $gate [expr {$landing_x + $column * 2600}] [expr {$landing_y - $row * 270}]
    [$gate findITerm CLK] connect $root_net
    set entry_net [[$gate findITerm GCLK] getNet]
    set entry_pins [input_pins $entry_net]
    foreach pin $entry_pins {
        $pin disconnect
    }
    set drive [clock_buffer tx_clock_entry_$index BUFx24_ASAP7_75t_SL $entry_net]
    lassign [$gate getLocation] x y
    place_near $drive [expr {$x + [[$gate getMaster] getWidth]}] $y
    lappend tx_cells $drive {*}[clock_leaves tx_clock_entry_${index}_leaf [[$drive findITerm Y] getNet] \
        $entry_pins BUFx12f_ASAP7_75t_SL]
    incr index
}
foreach cell $tx_cells {
    $tx_group addInst $cell
    set_dont_touch [get_cells [$cell getName]]
}
puts [format "cts: clk_tx tree of %d buffers for %d registers and %d entry gates" \
    [llength $tx_cells] [llength $tx_registers] [llength $tx_gates]]

# SRAM clocks
# Each SRAM is clocked from its column's leaf root through a buffer beside
# the root's driver and its own gate at the SRAM's clock pin, which lies
# about 42 um from the tap at one end of the pin edge. The two stages take
# about as long as the leaf tree's first level and its wire, so the SRAM is
# clocked with the lane flops, a little before the spine's registers that
# feed it. The gate drives the pin's 25 fF as an ICGx5 in SLVT, which
# clocked the pins within 10 ps of the BUFx12f in its place, where the
# ICGx1 of the RTL came 140 ps later with a 290 ps edge. A gate or buffer
# that stands over the clk_tx region joins its group, so that it keeps its
# place.
proc inside {inst box} {
    lassign [$inst getLocation] x y
    expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

foreach gate $sram_gates pin $sram_pins {
    set sram [[lindex [input_pins [[$gate findITerm GCLK] getNet]] 0] getInst]
    regexp {u_hist_([0-7])} [$sram getName] -> lane
    set root [$block findNet [lindex $leaf_nets [expr {$lane % 4}]]]
    set buffer [clock_buffer clk_sram_${lane}_0 BUFx12f_ASAP7_75t_R $root]
    place_near $buffer {*}[[driver_of [$buffer findITerm A]] getLocation]
    $pin connect [[$buffer findITerm Y] getNet]
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    set box [[$sram findITerm clk] getBBox]
    place_near $gate [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell [list $buffer $gate] {
        if {[inside $cell $tx_box]} {
            $tx_group addInst $cell
        }
    }
    puts [format "cts: %s on %s through a buffer and %s" [$sram getName] [$root getName] [$gate getName]]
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
# Placement prices the wire from the clk_tx pin at M5's resistance, half as
# much again as that of the M7 it routes on, which would pad the reference
# bus for hold by about one buffer an input more than it needs. The bus is
# held for this repair and repaired on global routes, where the wire is
# known.
source [file join [file dirname [info script]] bus_nets.tcl]
set bus_nets [reference_bus_nets]
set_dont_touch $bus_nets
repair_timing -setup
repair_timing -hold -hold_margin 15 -max_buffer_percent 50
unset_dont_touch $bus_nets
detailed_placement
check_placement
estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] .. lane report.tcl]

# insertion
source [file join [file dirname [info script]] clock_report.tcl]

write_db [stage_file TOP_CTS_DB cts.odb]
