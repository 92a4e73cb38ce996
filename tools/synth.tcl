# words: top netlist report-folder [TAPS]; RTL folders in env(RTL_DIRS)
lassign $argv top netlist out taps
set platform $env(PLATFORM_DIR)
set libs $platform/lib/NLDM
file mkdir $out

# libraries
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
if {$top eq "tusker_pcc"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl
# Leakier twins count 10% larger, which keeps SLVT near a quarter of the
# cells. The top aims at part of its period, because its spine wires are
# longer than the estimate allows for.
set aim 1.0
if {[info exists env(SYNTH_AIM)]} {
    set aim $env(SYNTH_AIM)
}
set_layout_estimate -figures [list leak_price 0.1 aim $aim]

# cells
# DFFHQx4 has no scan twin, and scan flops are put in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*}

# registers
# registers keep their names and polarity, so that the layout can be proved
# against the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
foreach dir $env(RTL_DIRS) {
    set files [concat $files [lsort [glob -nocomplain $dir/*.v]]]
}
if {$top eq "tusker_pcc"} {
    read_rtl -top $top -blackbox pcc_lane {*}$files
} elseif {$taps ne ""} {
    read_rtl -top $top -parameter TAPS=$taps {*}$files
} else {
    read_rtl -top $top {*}$files
}

# the revision byte's tie pairs stay, the unused cell of each pair too, so
# that a metal change can move each bit's wire to the other cell
if {$top eq "tusker_pcc"} {
    set_dont_touch [get_cells -hierarchical u_ring.u_metal_id.*]
}

# constraints
set_thread_count 8
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# synthesis
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
write_netlist $netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
