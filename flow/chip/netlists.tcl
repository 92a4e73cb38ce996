set platform $::env(PLATFORM_DIR)
set build $::env(CHIP_BUILD)
set corner $::env(FLAT_CORNER)
file mkdir $build

set lane_netlist $::env(LANE_FINAL_NETLIST)
set top_netlist $::env(TOP_FINAL_NETLIST)
foreach file [list $lane_netlist $top_netlist] {
    if {![file readable $file]} {
        error "flat: $file is missing"
    }
}
if {$corner ni {SS FF}} {
    error "flat: corner $corner is neither SS nor FF"
}

# libraries of one corner
# The SRAM has a typical view only, which serves both corners under the
# derates of the constraints.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# netlists
# The lanes stay hierarchical, so that each copy takes the lane's own
# parasitics under its instance name.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier tusker_pcc
set lanes [get_cells -quiet u_lane_?]
if {[llength $lanes] != 8} {
    error "flat: [llength $lanes] lane instances, 8 expected"
}
