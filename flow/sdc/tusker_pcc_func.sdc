# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_tx -period 1818 [get_ports clk_tx]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 55 [get_clocks {clk_tx clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx clk_ring}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the history SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# mode
# functional mode: scan, the reset bypass and the test enables of the clock gates are off
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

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
set tx_scan_in [get_ports {scan_in[49] scan_in[50]}]
set tx_scan_out [get_ports {scan_out[49] scan_out[50]}]

# clk_core ports
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 364 [get_ports rx_*]
set_input_delay {*}$core_clock -min 0 [get_ports rx_*]
set_output_delay {*}$core_clock -max 409 [get_ports cancel_*]
set_output_delay {*}$core_clock -min 0 [get_ports cancel_*]
set_input_delay {*}$core_clock -max 364 [concat [get_ports {test_mode scan_en}] $core_scan_in]
set_input_delay {*}$core_clock -min 0 [concat [get_ports {test_mode scan_en}] $core_scan_in]
set_output_delay {*}$core_clock -max 409 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# clk_tx ports
# clk_tx arrives with the reference bus, so its budget counts from the clock pin
set_input_delay -clock clk_tx -max 910 [get_ports ref_*]
set_input_delay -clock clk_tx -min 0 [get_ports ref_*]
set tx_clock [at_mean_arrival clk_tx]
set_input_delay {*}$tx_clock -max 910 $tx_scan_in
set_input_delay {*}$tx_clock -min 0 $tx_scan_in
set_output_delay {*}$tx_clock -max 910 $tx_scan_out
set_output_delay {*}$tx_clock -min 0 $tx_scan_out

# clk_ring ports
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 2250 [get_ports {ring_in_* scan_in[48]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_* scan_in[48]}]
set_output_delay {*}$ring_clock -max 2250 [get_ports {ring_out_* scan_out[48]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_* scan_out[48]}]

# resets
# the resets are asynchronous and each meets its synchronizer: bounded by
# one period of the clock it is synchronized to, with no hold relation
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_tx_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_ring_n}]

# crossings
# clk_tx, clk_core and clk_ring have no known phase: every crossing ends in a
# synchronizer or in data held by the FIFO or a handshake, and is bounded by
# one capturing period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_max_delay 1818 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# no hold relation exists between these clocks
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
