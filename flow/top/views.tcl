set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

# one corner a session, the slow one unless named
# With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold at the level above.
set corner SS
if {[info exists ::env(TOP_CORNER)]} {
    set corner $::env(TOP_CORNER)
}

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_LEF)
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty [string map [list _SS.lib _$corner.lib] $::env(LANE_LIB)]

read_db [expr {[info exists ::env(TOP_FINAL_DB)] ? $::env(TOP_FINAL_DB) : "$build/final.odb"}]
set views $build/views
file mkdir $views

# constraints without the driving cells
# A view would count the clock port's driver into every arc.
set source [open $::env(TOP_SDC)]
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
read_spef [expr {[info exists ::env(TOP_FINAL_SPEF)] ? $::env(TOP_FINAL_SPEF) : "$build/final.spef"}]

# views
write_timing_model -library_name tusker_pcc_$corner $views/tusker_pcc_$corner.lib
puts [format "view $corner: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/tusker_pcc.lef
    puts "view LEF: $views/tusker_pcc.lef"
}
