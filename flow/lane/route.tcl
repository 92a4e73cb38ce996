source [file join [file dirname [info script]] corners.tcl]

read_db [stage_file LANE_CTS_DB cts.odb]
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFF* ICG* DHL* DLL*}

# layers
# With half of every layer held back, the global route overflows mostly on
# horizontal edges (three in four at six taps, nearly all at four), in the
# west half and at the spine edge. M4, the busiest, keeps the most tracks;
# M2 keeps a share back for the way into the cells' M1 pins, and M5 is left
# nearly whole beside its straps.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10

# global route
# The report lists the gcell edges that end over their capacity.
set route_reports $build/reports/route
file mkdir $route_reports
file delete $route_reports/congestion.rpt
global_route -congestion_report_file $route_reports/congestion.rpt -verbose
puts "global route: [report_entries $route_reports/congestion.rpt] gcell edges over capacity"
estimate_parasitics -global_routing
set stage global_route
source [file join [file dirname [info script]] report.tcl]

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15

# scan enable and test mode
# Held constant by the functional constraints, its tree has no slew in the
# flow's timing, while sign-off reads 0.339 ns at an INVx1 under twelve
# inverters of it (limit 0.32); it is repaired with the port free.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(LANE_SDC)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stage global_route_repaired
source [file join [file dirname [info script]] report.tcl]

# antennas
# The kit has no diode cell, so violations are bridged in metal.
set antennas [check_antennas -report_file $route_reports/antennas.txt]
puts "antennas after global route: $antennas nets"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $route_reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
puts "detailed route: [report_entries $route_reports/drc.rpt] violations left"
write_db [stage_file LANE_ROUTED_DB routed.odb]

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $route_reports/routed.spef
read_spef $route_reports/routed.spef
set stage routed
source [file join [file dirname [info script]] report.tcl]
