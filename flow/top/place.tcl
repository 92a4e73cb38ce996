source [file join [file dirname [info script]] setup.tcl]

read_db $build/spared.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}

# timing after global placement, with the spares in place
estimate_parasitics -placement
puts "timing after global placement:"
source [file join [file dirname [info script]] report.tcl]

# repair
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement
estimate_parasitics -placement

# second round
# The reset pins' bounds run from the pin through the scan bypass into the
# reset terms of the registers, which synthesis may merge deep into a cone,
# as in the step normalizer of release 1.3; a second round of repair closes
# what the first leaves. Case analysis on test_mode does not cut them,
# because synthesis builds each bypass as one OA222 whose redundant third
# term also reads the pin.
if {[sta::worst_slack -max] < 0.0} {
    repair_timing -setup
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
puts "timing after repair:"
source [file join [file dirname [info script]] report.tcl]

# trunk leaves
source [file join [file dirname [info script]] trunk_connect.tcl]

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
