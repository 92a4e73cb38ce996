source [file join [file dirname [info script]] setup.tcl]

read_db $build/placed.odb
set views $build/views
file mkdir $views

# constraints for the view
# The driving cells stay out, because a view would count the clock port's
# driver into every arc and hide that much hold at the top.
set source [open $::env(LANE_SDC)]
set text [read $source]
close $source
set view_sdc [open $views/view.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $view_sdc $line
    }
}
close $view_sdc
read_sdc $views/view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# views
write_timing_model -library_name pcc_lane_$corner $views/pcc_lane_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $views/pcc_lane.lef
}
