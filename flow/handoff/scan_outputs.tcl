# The level's Liberty view in a chip netlist, with its hand-off constraints
# and their drivers and loads, as an integrator reads them.
set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_SCAN_NAME)

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $views/$level/${level}_$corner.lib
read_verilog $::env(HANDOFF_SCAN_WRAPPER)
link_design chip
read_sdc $::env(HANDOFF_SDC)

# every scan output, setup and hold
set outputs [get_ports scan_out*]
set failed 0
set worst [dict create max {1e30 none} min {1e30 none}]
foreach port $outputs {
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            puts "handoff-scan $name: FAIL [get_full_name $port] has no $side slack"
            set failed 1
            continue
        }
        puts [format "scan-slack %s %s %.1f" $side [get_full_name $port] $slack]
        if {$slack < 0} {
            set failed 1
        }
        if {$slack < [lindex [dict get $worst $side] 0]} {
            dict set worst $side [list $slack [get_full_name $port]]
        }
    }
}
if {[llength $outputs] == 0} {
    puts "handoff-scan $name: FAIL no scan output"
    set failed 1
}
lassign [dict get $worst max] setup setup_port
lassign [dict get $worst min] hold hold_port
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "handoff-scan %s: %s, %d scan outputs, worst setup %.1f ps at %s, worst hold %.1f ps at %s" \
    $name $verdict [llength $outputs] $setup $setup_port $hold $hold_port]
