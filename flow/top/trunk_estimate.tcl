source [file join [file dirname [info script]] setup.tcl]

# the trunk as placed, or as planned before placement
if {[file exists $build/placed.odb]} {
    read_db $build/placed.odb
} else {
    read_db $build/floorplan.odb
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the trunk's own wires
# the placement estimate prices clock wires at minimum width, so nets between
# trunk repeaters get the 0.160 um rule's values instead: resistance scaled
# by width, and 0.22 fF/um, a guess between the minimum-width value and the
# wider plate
estimate_parasitics -placement
set ohm_per_um(M6) 2.37
set ohm_per_um(M7) 2.51
set ff_per_um 0.22
set sections 5

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set spef [open $build/trunk_estimate.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"tusker_pcc\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\""
puts $spef "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set priced {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clk_* $name]} {
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match clk_* [[$iterm getInst] getName]]} {
            set driver {}
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    lassign [centre [$driver getInst]] x0 y0
    set caps {}
    set resistors {}
    set total 0.0
    set node 0
    foreach load $loads {
        lassign [centre [$load getInst]] x1 y1
        set across [expr {abs($x1 - $x0) / $dbu}]
        set up [expr {abs($y1 - $y0) / $dbu}]
        set resistance [expr {$ohm_per_um(M6) * $across + $ohm_per_um(M7) * $up}]
        set capacitance [expr {$ff_per_um * ($across + $up)}]
        set total [expr {$total + $capacitance}]
        set from "[[$driver getInst] getName]:Y"
        for {set step 0} {$step < $sections} {incr step} {
            incr node
            lappend caps "$name:$node [expr {$capacitance / $sections}]"
            lappend resistors "$from $name:$node [expr {$resistance / $sections}]"
            set from $name:$node
        }
        lappend resistors "$from [[$load getInst] getName]:A 0.1"
    }
    puts $spef "*D_NET $name $total\n*CONN\n*I [[$driver getInst] getName]:Y O"
    foreach load $loads {
        puts $spef "*I [[$load getInst] getName]:A I"
    }
    puts $spef "*CAP"
    set index 0
    foreach cap $caps {
        puts $spef "[incr index] $cap"
    }
    puts $spef "*RES"
    set index 0
    foreach resistor $resistors {
        puts $spef "[incr index] $resistor"
    }
    puts $spef "*END\n"
    lappend priced $name
}
close $spef
read_spef $build/trunk_estimate.spef
puts "trunk nets at the rule's values: $priced"

source [file join [file dirname [info script]] trunk_report.tcl]
