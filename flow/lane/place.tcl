source [file join [file dirname [info script]] setup.tcl]

read_db $build/spared.odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}

# repair, with the chains stitched and the spares in place
estimate_parasitics -placement
buffer_ports
repair_design
set stage global_placement
source [file join [file dirname [info script]] report.tcl]

# timing repair
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
set stage placed
source [file join [file dirname [info script]] report.tcl]

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
