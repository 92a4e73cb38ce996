source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}

# placement
# a density above the planned 52% keeps room for repair, the tree and the
# SRAMs' hold buffers
global_placement -timing_driven -density 0.62 -skip_io

write_db $build/gplaced.odb
