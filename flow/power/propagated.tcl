set platform $::env(PLATFORM_DIR)
set run $::env(POWER_RUN)
set report $::env(POWER_REPORT)

# libraries at the typical corner, which sign-off uses for power
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both levels, each lane by its own routed netlist and parasitics
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_LANE_NETLIST)
link_design -hier tusker_pcc
set lanes [lsort -dictionary [lmap cell [get_cells u_lane_*] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
    error "power: [llength $lanes] lane instances, 8 expected"
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(POWER_LANE_SPEF)
}

# activity of the RTL run, per clk_core period
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
    lassign $line name activity duty
    set rtl($name) [list $activity $duty]
}
close $channel
puts "power: $run, [array size rtl] RTL bits read"

# A gate name keeps the RTL register's hierarchy and bit, joined by dots
# inside a level and by a slash at the lane. The suffix that synthesis adds
# to a register's name is dropped.
proc rtl_name {instance} {
    regsub {\$_[A-Za-z0-9_]+$} $instance {} name
    return [string map {/ .} $name]
}

set period [expr {[get_property [get_clocks clk_core] period] * 1e-12}]
set annotated {}
proc annotate {pin key invert} {
    upvar #0 rtl rtl annotated annotated period period
    if {![info exists rtl($key)]} {
        return 0
    }
    lassign $rtl($key) activity duty
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -activity $activity -duty $duty -clock clk_core
    lappend annotated $pin [expr {$activity / $period}]
    return 1
}

# registers: QN holds the complement of the RTL register
set registers 0
set matched_registers 0
set missing {}
foreach pin [get_pins -hierarchical */QN] {
    incr registers
    set instance [get_full_name [get_property $pin instance]]
    if {[annotate $pin [rtl_name $instance] 1]} {
        incr matched_registers
    } elseif {[llength $missing] < 10} {
        lappend missing $instance
    }
}

# clock gates, by their gated clock
set gates 0
set matched_gates 0
foreach pin [get_pins -hierarchical */GCLK] {
    incr gates
    set instance [get_full_name [get_property $pin instance]]
    if {[annotate $pin "[rtl_name $instance].GCLK" 0]} {
        incr matched_gates
    } else {
        lappend missing $instance
    }
}

# SRAM read data
set memory_pins 0
set matched_memory_pins 0
set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
foreach memory $memories {
    set instance [get_full_name $memory]
    foreach pin [get_pins -of_objects $memory -filter "direction == output"] {
        incr memory_pins
        if {[annotate $pin "[rtl_name $instance].[get_property $pin lib_pin_name]" 0]} {
            incr matched_memory_pins
        }
    }
}

# data inputs; the clocks take their activity from the constraints
set inputs 0
set matched_inputs 0
foreach port [all_inputs -no_clocks] {
    incr inputs
    set key [get_full_name $port]
    if {[info exists rtl($key)]} {
        lassign $rtl($key) activity duty
        set_power_activity -input_ports $port -activity $activity -duty $duty -clock clk_core
        lappend annotated [sta::get_port_pin $port] [expr {$activity / $period}]
        incr matched_inputs
    }
}

# every net's driver, to give the annotated share of all nets
set drivers 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    incr drivers
}
set sources [expr {$registers + $gates + $memory_pins + $inputs}]
set matched [expr {$matched_registers + $matched_gates + $matched_memory_pins + $matched_inputs}]

# Each annotation must have reached the timer's activity propagation, which
# sees a pin only from a path that starts at an input or a register.
set kept 0
set lost {}
foreach {pin density} $annotated {
    set seen [lindex [get_property $pin activity] 0]
    if {abs($seen - $density) <= 1e-3 * $density + 1e3} {
        incr kept
    } elseif {[llength $lost] < 10} {
        lappend lost "[get_full_name $pin] [format %.4g $seen] per s, [format %.4g $density] annotated"
    }
}

# power of each cell, summed by level
proc add_power {group values} {
    upvar #0 totals totals
    lassign $values internal switching leakage total
    if {![info exists totals($group)]} {
        set totals($group) {0.0 0.0 0.0 0.0}
    }
    lassign $totals($group) sum_internal sum_switching sum_leakage sum_total
    set totals($group) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}

set scene [sta::cmd_scene]
set cells 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }

    # fillers and taps have no Liberty view and no power
    set cell [get_property $instance ref_name]
    if {![info exists has_view($cell)]} {
        set has_view($cell) [expr {[llength [get_lib_cells -quiet */$cell]] > 0}]
    }
    if {!$has_view($cell)} {
        continue
    }
    set name [get_full_name $instance]
    set values [sta::instance_power $instance $scene]
    if {$cell eq "fakeram_256x128"} {
        add_power sram $values
        continue
    }
    if {![regexp {^(u_lane_[0-7])/} $name -> level]} {
        set level top
    }
    incr cells
    add_power $level $values

    # clock network: gates, and cells whose every output is a clock net
    set kind logic
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {[llength $outputs] > 0} {
        set kind clock
        foreach pin $outputs {
            if {![sta::is_clock $pin]} {
                set kind logic
                break
            }
        }
    }
    if {$kind eq "logic" && [llength [get_pins -of_objects $instance -filter "direction == input && name == CLK"]] > 0} {
        set kind register
    }
    add_power $level/$kind $values

    # the top's registers by unit
    if {$level eq "top" && $kind eq "register"} {
        set unit other
        regexp {^(u_[a-z]+(?:_[0-7])?)\.} $name -> unit
        if {![info exists unit_power($unit)]} {
            set unit_power($unit) 0.0
        }
        set unit_power($unit) [expr {$unit_power($unit) + [lindex $values 3]}]
    }
}

# the gated lane clocks, seen at one flop of each lane
set lane_clocks {}
foreach lane $lanes {
    set flop [lindex [get_pins -of_objects [lindex [get_cells $lane/u_fir.*] 0] -filter "name == CLK"] 0]
    lappend lane_clocks [lindex [get_property $flop activity] 0]
}

set channel [open $report w]
puts $channel "run $run"
puts $channel [format "sources %d of %d annotated (%.1f%%)" $matched $sources [expr {100.0 * $matched / $sources}]]
puts $channel [format "registers %d of %d" $matched_registers $registers]
puts $channel [format "clock_gates %d of %d" $matched_gates $gates]
puts $channel [format "sram_outputs %d of %d" $matched_memory_pins $memory_pins]
puts $channel [format "inputs %d of %d" $matched_inputs $inputs]
puts $channel [format "nets %d of %d annotated (%.1f%%)" $matched $drivers [expr {100.0 * $matched / $drivers}]]
puts $channel [format "kept %d of %d" $kept [expr {[llength $annotated] / 2}]]
foreach instance $missing {
    puts $channel "unmatched $instance"
}
foreach line $lost {
    puts $channel "lost $line"
}
puts $channel [format "lane_clock_density_per_ns %s" [join [lmap density $lane_clocks {format %.4f [expr {$density * 1e-9}]}]]]
puts $channel "cells $cells"
puts $channel "# group internal switching leakage total, mW"
foreach group [lsort -dictionary [array names totals]] {
    puts $channel [format "power %s %s" $group [join [lmap value $totals($group) {format %.4f [expr {$value * 1e3}]}]]]
}
puts $channel "# top registers by unit, total mW"
foreach unit [lsort -dictionary [array names unit_power]] {
    puts $channel [format "unit %s %.4f" $unit [expr {$unit_power($unit) * 1e3}]]
}
close $channel
report_power -digits 4 >> $report
report_activity_annotation
puts "power: $run written to $report"
