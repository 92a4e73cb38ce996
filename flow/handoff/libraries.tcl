set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# libraries of the corner, the sequential ones with the clock gates' clock
# arc unconditional (clock_gate_libs.py)
foreach vt {RVT LVT SLVT} {
    read_liberty $::env(HANDOFF_SEQ)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "tusker_pcc"} {
    read_liberty $views/pcc_lane/pcc_lane_$corner.lib
}
