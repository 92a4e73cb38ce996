# spare cells of the lane, after global placement
source [file join [file dirname [info script]] setup.tcl]

read_db $build/gplaced.odb
set spare_level lane
source [file join [file dirname [info script]] .. spares insert.tcl]

write_db $build/spared.odb
