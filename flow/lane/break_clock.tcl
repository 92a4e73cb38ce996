# a copy of the placed lane with one register's clock pin open
source [file join [file dirname [info script]] setup.tcl]

read_db $build/placed.odb
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_loop.clear*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        [$inst findITerm CLK] disconnect
        puts "break: [$inst getName]/CLK open"
        incr opened
    }
}
if {$opened != 1} {
    error "break: $opened registers named u_loop.clear"
}
write_db $build/unclocked.odb
