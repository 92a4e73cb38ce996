# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 55 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# functional mode: scan and the test enables of the clock gates are off
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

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
# Every lane port is registered in the lane and at the top, about 30 um apart.
# Slow corner, one top register to one lane register: clock to output 86,
# a BUFx4 driving 30 um (6 fF) 58, setup 11, derates 8, lane gate spread 30,
# uncertainty 27, so 220 ps of the 909. Inside the lane an input needs about
# 31 (port buffer and setup) and an output 122 (clock to output, port buffer,
# derate). The spare time is split evenly, so both levels keep about 330 ps:
# inputs 181 + 335 (taken as 520) outside, outputs 102 + 329 (430) outside.
# The top's fast-corner clock to output, less the gate spread, leaves no
# hold credit at inputs (0). At outputs the top's capture hold plus the gate
# spread, less its fast wire, asks the lane to hold data 20 ps after the edge.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 520 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 430 $core_outputs
set_output_delay {*}$core_clock -min -20 $core_outputs

# clk_ring ports
# a ring hop between lanes crosses at most the central band; each end keeps
# 45% of the period, as the top's ring ports do
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 2250 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2250 $ring_outputs
set_output_delay {*}$ring_clock -min -20 $ring_outputs

# crossings
# clk_core and clk_ring are unrelated: every crossing ends in a synchronizer
# or in data held by a handshake, and is bounded by one capturing period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
