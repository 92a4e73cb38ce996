source [file join [file dirname [info script]] setup.tcl]

read_db [expr {[info exists ::env(LANE_VERIFY_DB)] ? $::env(LANE_VERIFY_DB) : "$build/placed.odb"}]
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set faults 0

# endpoints without constraints
# The spare flops' clock pins are tied low (Tusker-PCC specification, Spare
# cells), so each is an unclocked register pin. Exactly the pins of the
# spare plan's instances are left out; any other entry, and any line that
# is not understood, is a fault.
source [file join [file dirname [info script]] .. spares plan.tcl]
file mkdir $build/reports
check_setup -verbose > $build/reports/check_setup.txt
set source [open $build/reports/check_setup.txt]
set spare_pins 0
set heading ""
foreach line [split [read $source] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
        set heading $what
        continue
    }
    if {$heading eq "unclocked register/latch pins"} {
        set pin [string trim $line]
        if {[string match "$spare_pattern/*" $pin]} {
            incr spare_pins
            continue
        }
    }
    puts "verify: check_setup: [string trim $line] ($heading)"
    incr faults
}
close $source
puts "verify: check_setup: $spare_pins clock pins of spare flops left out"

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
