# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 55 [get_clocks {clk_core clk_tx clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_tx clk_ring}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the history SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# mode
# shift mode: the reset pins drive the resets straight, and the test enables hold every clock gate open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_tx clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# port groups
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {rx_* test_mode scan_en}] $core_scan_in]
set core_outputs [concat [get_ports cancel_*] $core_scan_out]
set tx_scan_in [get_ports {scan_in[49] scan_in[50]}]
set tx_scan_out [get_ports {scan_out[49] scan_out[50]}]
set ring_inputs [get_ports {ring_in_* scan_in[48]}]
set ring_outputs [get_ports {ring_out_* scan_out[48]}]

# clk_core ports
# the tester's 10 ns cycle leaves 40% to each side of every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clk_tx ports
# The tester drives the reference bus and clk_tx on its own 10 ns cycle, so
# in this mode the bus counts from the mean arrival like every other port.
set tx_clock [at_mean_arrival clk_tx]
set_input_delay {*}$tx_clock -max 4000 [concat [get_ports ref_*] $tx_scan_in]
set_input_delay {*}$tx_clock -min 0 [concat [get_ports ref_*] $tx_scan_in]
set_output_delay {*}$tx_clock -max 4000 $tx_scan_out
set_output_delay {*}$tx_clock -min 0 $tx_scan_out

# clk_ring ports
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# resets
# in shift mode the reset pins drive every reset through the bypass; they
# stay asynchronous to all clocks, bounded by one period with no hold relation
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_ring_n}]

# crossings
# chains stay inside one domain; the functional crossings keep their bound
# of one capturing period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# no hold relation exists between these clocks
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
