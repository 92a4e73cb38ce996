# Broken copy of the routed top for the rehearsal's bad case. A square of M2
# on the output net of the cell farthest east, far from the change, shorts
# that cell's rails and pins, which no route of the change can clear.

read_db $::env(REHEARSAL_FROM)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set east ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match spare_* [$inst getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq ""} {
        continue
    }
    set x [[$inst getBBox] xMin]
    if {$east eq "" || $x > [lindex $east 0]} {
        set east [list $x $inst $output]
    }
}
if {$east eq ""} {
    puts "rehearsal break: no routed cell found"
    exit 1
}
lassign $east x inst net

set box [$inst getBBox]
set half [expr {2 * $dbu}]
set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
set layer [[$block getTech] findLayer M2]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer [expr {$middle_x - $half}] [expr {$middle_y - $half}] \
    [expr {$middle_x + $half}] [expr {$middle_y + $half}] NONE
puts [format "rehearsal break: M2 square of %s at %.1f %.1f, over %s" [$net getName] \
    [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}] [$inst getName]]

file mkdir $::env(REHEARSAL_BROKEN)
write_db $::env(REHEARSAL_BROKEN)/final.odb
