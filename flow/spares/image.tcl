set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# spare groups and the revision byte's tie pairs
# Each is outlined from its cells' boxes, 1 um wide of them, in a list of
# drawing commands for the picture, in pixels from the die's top left.
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {1.0 / ($::env(IMAGE_RESOLUTION) * $dbu)}]
set boxes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_g[0-9]+)_} $name -> group]} {
        set kind spare
    } elseif {[string match $spare_revision_pattern $name]} {
        set group revision
        set kind revision
    } else {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] kind x0 y0 x1 y1
        dict set boxes $group [list $kind [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $group [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set pad [expr {1.0 * $dbu}]
set draw [open $::env(IMAGE_MARKS) w]
set counts [dict create spare 0 revision 0]
dict for {group entry} $boxes {
    lassign $entry kind x0 y0 x1 y1
    puts $draw [format "stroke %s rectangle %d,%d %d,%d" [expr {$kind eq "spare" ? "magenta" : "cyan"}] \
        [expr {round(($x0 - $pad) * $scale)}] [expr {round(([$die yMax] - $y1 - $pad) * $scale)}] \
        [expr {round(($x1 + $pad) * $scale)}] [expr {round(([$die yMax] - $y0 + $pad) * $scale)}]]
    dict incr counts $kind
}
close $draw
puts "image: [dict get $counts spare] spare groups and [expr {[dict get $counts revision] > 0}] revision byte marked"

# cells alone, without wires
set options {}
foreach option {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Misc/Instances/Pins"} {
    lappend options -display_option [list $option false]
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -resolution $::env(IMAGE_RESOLUTION) -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] {*}$options $::env(IMAGE_PNG)
