# scan twins
# the reset synchronizers keep their asynchronous flops, which have no scan
# twin and belong to no chain
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# flops left
set asynchronous 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master] && [regexp {u_reset\W} [$inst getName]]} {
        incr asynchronous
    } elseif {[string match DFF* $master]} {
        error "scan swap: [$inst getName] ($master) has no scan twin"
    }
}
puts "scan swap: $swapped flops, $asynchronous asynchronous reset synchronizer flops left"
global_connect
