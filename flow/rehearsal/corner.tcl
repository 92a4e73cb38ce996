set platform $::env(PLATFORM_DIR)
set corner $::env(REHEARSAL_CORNER)

# one corner a session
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

read_db $::env(REHEARSAL_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REHEARSAL_SPEF)

# The port budgets' reference registers are chosen as the constraints are
# read, so they are read again on the extracted layout, as at the top's
# finish.
read_sdc $::env(TOP_SDC)
read_spef $::env(REHEARSAL_SPEF)
