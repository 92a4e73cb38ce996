set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_LEF)

# setup at the slow corner, hold at the fast one
# The SRAM has a typical view only, which serves both corners under its own
# derates.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner [string map [list _SS.lib _$process.lib] $::env(LANE_LIB)]
}

# databases of the stages, in the build folder unless named
proc stage_file {variable name} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return [file join $::env(TOP_BUILD) $name]
}

# entries of a report of the router or the checker
proc report_entries {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# hold margin of the clk_core ports
# Sign-off extracts the trunk's wide wires with up to 3.7 times the flow's
# resistance, so its clk_core arrivals at FF come about 36 ps later. A path
# from a clk_core port has no common clock path to credit against the early
# arrival at its budget's reference register, and such paths lost 13 to 20
# ps of hold under sign-off's parasitics, where register paths lost at most
# 5. Hold repair on global routes asks 20 ps more of them, and their minimum
# input delay is set back to the constraints' value after it. The cancel
# outputs, whose hold also counts from that reference register, get the
# same margin (release 1.3: -1.0 ps at cancel_q[4] in flat timing at FF,
# once the reference had moved to a register on another tap).
set port_hold_margin 20
proc set_port_hold_margin {margin} {
    global port_hold_reference
    if {$margin != 0 || ![info exists port_hold_reference]} {
        set port_hold_reference [at_mean_arrival clk_core]
    }
    set ports [get_ports {rx_* test_mode scan_en}]
    for {set chain 0} {$chain < 48} {incr chain} {
        lappend ports [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}$port_hold_reference -min [expr {-$margin}] $ports
    set_output_delay {*}$port_hold_reference -min [expr {-$margin}] [get_ports cancel_*]
}

# options of hold repair that the layout tool's hook may add
set hold_repair_options {}
