# reports of one stage
set reports $build/reports/$stage
file mkdir $reports

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -sort_by_slack \
    -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/register_paths.txt
report_checks -path_delay max -from [all_inputs] -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/input_paths.txt
report_checks -path_delay max -to [all_outputs] -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/output_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $reports/hold_paths.txt
check_setup -verbose > $reports/check_setup.txt
sta::redirect_file_begin $reports/area.txt
report_design_area
sta::redirect_file_end
sta::redirect_file_begin $reports/cells.txt
report_cell_usage
sta::redirect_file_end

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set failing [sta::endpoint_violation_count max]
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $wns]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary "setup_failing_endpoints $failing"
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary [format "utilization %.3f" [rsz::utilization]]
close $summary
puts [format "$stage: setup WNS %.1f ps, TNS %.1f ps, %d failing ends, hold WNS %.1f ps" $wns $tns $failing $hold]
