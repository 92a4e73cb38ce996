# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 55 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# shift mode: the test enables hold every clock gate open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 6 [all_outputs]

# port groups
set core_inputs [get_ports {rst_core test_mode scan_en sample_strobe block_strobe hist_wr_pos* active ring_allow hist_rd_data* err_* step*}]
set core_outputs [get_ports {hist_rd_en hist_rd_addr* replica_* power*}]
for {set chain 0} {$chain < 48} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_inputs [get_ports {rst_ring ring_in_* scan_in[48]}]
set ring_outputs [get_ports {ring_out_* ring_quiet scan_out[48]}]

# clk_core ports
# the tester's 10 ns cycle leaves 40% to each side of every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min -20 $core_outputs

# clk_ring ports
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min -20 $ring_outputs

# crossings
# chains stay inside one domain; the functional crossings between the two
# unrelated clocks keep their bound of one capturing period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
