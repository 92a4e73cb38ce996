source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}

# first placement
global_placement -timing_driven -density 0.70 -skip_io

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# placement with chains
global_placement -timing_driven -density 0.70 -skip_io -incremental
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
