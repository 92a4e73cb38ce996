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

write_db $build/gplaced.odb
