# spare cells of the top and its revision byte's tie pairs, after global
# placement
source [file join [file dirname [info script]] setup.tcl]

read_db $build/gplaced.odb
set spare_level top
source [file join [file dirname [info script]] .. spares insert.tcl]

write_db $build/spared.odb
