source [file join [file dirname [info script]] setup.tcl]

read_db [expr {[info exists ::env(LANE_FINAL_DB)] ? $::env(LANE_FINAL_DB) : "$build/final.odb"}]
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
set ::clock_tree_built 1
read_sdc $views/view.sdc
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(LANE_FINAL_SPEF)] ? $::env(LANE_FINAL_SPEF) : "$build/final.spef"}]

# views
write_timing_model -library_name pcc_lane_$corner $views/pcc_lane_$corner.lib
puts [format "view $corner: setup WNS %.1f ps, hold WNS %.1f ps, mean insertion clk_core %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min] [mean_clock_arrival clk_core]]
# Every layer in use is blocked whole over the lane, so that the top routes
# nothing across it on M1 to M5.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pcc_lane.lef
    puts "view LEF: $views/pcc_lane.lef"
}
