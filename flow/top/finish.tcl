source [file join [file dirname [info script]] corners.tcl]

read_db [stage_file TOP_ECO_DB eco.odb]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set finish_reports $build/reports/finish
file mkdir $finish_reports

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# rules
file delete $finish_reports/drc.rpt
drt::check_drc -output_file $finish_reports/drc.rpt
if {![file exists $finish_reports/drc.rpt]} {
    error "finish: the DRC check wrote no report"
}
set markers [report_entries $finish_reports/drc.rpt]
set antennas [check_antennas -report_file $finish_reports/antennas.txt]

# supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "finish: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr floating
        }
    }
}
set grids 0
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -error_file $finish_reports/grid_$supply.txt} message]} {
        puts "finish: $supply grid: $message"
        incr grids
    }
}
puts "finish: $markers DRC markers, $antennas antenna nets, $floating supply pins open, $grids grids broken"

write_db [stage_file TOP_FINAL_DB final.odb]
write_def [stage_file TOP_FINAL_DEF final.def]
write_verilog [stage_file TOP_FINAL_NETLIST final.v]

# final timing, extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file TOP_FINAL_SPEF final.spef]
read_spef [stage_file TOP_FINAL_SPEF final.spef]

# constraints on the extracted layout
# The port budgets' reference registers are chosen as the SDC is read, which
# above happened with no wire parasitics and put the final setup figure 11
# ps below a reading on the extracted layout. The SDC is read again, and the
# SPEF after it, because the output loads that it sets are timed wrongly
# until then.
read_sdc $::env(TOP_SDC)
read_spef [stage_file TOP_FINAL_SPEF final.spef]
set stage final
source [file join [file dirname [info script]] .. lane report.tcl]
foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    puts [format "final $corner: setup WNS %.1f ps, hold WNS %.1f ps, mean insertion clk_core %.1f ps" \
        $setup $hold [mean_clock_arrival clk_core $corner]]
}
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] gate_report.tcl]

if {$markers + $antennas + $floating + $grids > 0} {
    exit 1
}
