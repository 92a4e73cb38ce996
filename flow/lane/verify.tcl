source [file join [file dirname [info script]] setup.tcl]

read_db $build/placed.odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set faults 0

# endpoints without constraints
file mkdir $build/reports
check_setup -verbose > $build/reports/check_setup.txt
if {[file size $build/reports/check_setup.txt] > 0} {
    puts "verify: check_setup reports problems, see $build/reports/check_setup.txt"
    incr faults
}

# placement and macros
if {[catch {check_placement -verbose} message]} {
    puts "verify: illegal placement: $message"
    incr faults
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ([$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst getOrient] ni {R0 MX})} {
        puts "verify: macro [$inst getName] is [$inst getPlacementStatus] [$inst getOrient]"
        incr faults
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "verify: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr faults
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
        puts "verify: $supply has no pin or no grid"
        incr faults
    }
}

puts "verify: $faults faults"
if {$faults > 0} {
    exit 1
}
