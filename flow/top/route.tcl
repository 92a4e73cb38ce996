source [file join [file dirname [info script]] corners.tcl]

read_db [stage_file TOP_CTS_DB cts.odb]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}
# The kit's hold buffer HB4xp67 gives hold repair 34 ps at the fast corner
# on the area of a BUFx4, which gives 17.
unset_dont_use {HB4xp67_ASAP7_75t_*}

set block [ord::get_db_block]

# layers
# Signals route on M2 to M7, and over the lanes, whose abstracts block M1 to
# M5, on M6 and M7 only. Clock nets that reach no register, the trunk among
# them under its wide rule, are given M6 and M7. M2 to M5 are used only in
# the spine, the west end and the strip, so they keep the lane's shares.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# global route
set route_reports $build/reports/route
file mkdir $route_reports
file delete $route_reports/congestion.rpt
global_route -congestion_report_file $route_reports/congestion.rpt -verbose
puts "global route: [report_entries $route_reports/congestion.rpt] gcell edges over capacity"
estimate_parasitics -global_routing
set stage global_route
source [file join [file dirname [info script]] .. lane report.tcl]

# repair on global routes
# The layout tool's own settings for this step, if it has any, come from
# the file that TOP_ROUTE_HOOK names.
global_route -start_incremental
if {[info exists ::env(TOP_ROUTE_HOOK)]} {
    source $::env(TOP_ROUTE_HOOK)
}

# scan enable and test mode
# held constant by the functional constraints, so repaired with both free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20

# port buffers
# Hold repair after the trees can leave an input port driving logic beside
# its hold buffers, and every port that switches needs a buffer of its own.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match clk_* [$bterm getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R
            puts "route: buffer on [$bterm getName]"
            break
        }
    }
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The reference bus meets setup by far and is held through the repairs for
# slew and setup, which put an inverter pair into one of its chains; its
# chains are buffers from the pin to the capture register, and only hold
# repair pads them.
source [file join [file dirname [info script]] bus_nets.tcl]
set bus_nets [reference_bus_nets]
set_dont_touch $bus_nets
repair_design

# Global routes read the step normalizer's divider about 10 ps under its
# extracted slack, and sign-off reads it 1 to 4 ps under the flow's, so setup
# repair here works to 25 ps of slack.
repair_timing -setup -setup_margin 25
unset_dont_touch $bus_nets
# Hold repair is to pad only the ends that miss its margin, through the
# hook's options. Left to itself the layout tool also padded ends that met
# the margin narrowly, which took the reference bus to 718 hold cells, 62 ps
# over its hold at the median where 15 were asked.
set_port_hold_margin $port_hold_margin
repair_timing -hold -hold_margin 15 -max_buffer_percent 50 {*}$hold_repair_options
set_port_hold_margin 0
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stage global_route_repaired
source [file join [file dirname [info script]] .. lane report.tcl]

# antennas
set antennas [check_antennas -report_file $route_reports/antennas.txt]
puts "antennas after global route: $antennas nets"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $route_reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts "detailed route: [report_entries $route_reports/drc.rpt] violations left"
write_db [stage_file TOP_ROUTED_DB routed.odb]

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $route_reports/routed.spef
read_spef $route_reports/routed.spef
read_sdc $::env(TOP_SDC)
read_spef $route_reports/routed.spef
set stage routed
source [file join [file dirname [info script]] .. lane report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
