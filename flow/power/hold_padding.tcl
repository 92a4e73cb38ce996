set platform $::env(PLATFORM_DIR)
set activity $::env(POWER_BUILD)
set limit $::env(HOLD_PADDING_LIMIT)

# libraries at the typical corner, as for the idle-to-full ratio
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both routed levels
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_LANE_NETLIST)
link_design -hier tusker_pcc
set lanes [lsort -dictionary [lmap cell [get_cells u_lane_*] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
    error "hold-padding: [llength $lanes] lane instances, 8 expected"
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(POWER_LANE_SPEF)
}

# chains of the reference bus
# Each port must feed a chain of buffers into one capture register of the
# FIFO. The buffers that the hold repair inserted carry its instance prefix
# (hold), and the rest come from the repairs for slew and setup.
set ports [get_ports {ref_data[*] ref_valid}]
if {[llength $ports] != 193} {
    error "hold-padding: [llength $ports] reference ports, 193 expected"
}
set hold_cells {}
set wire_cells {}
set chain_lengths {}
foreach port $ports {
    set registers 0
    set first [llength $hold_cells]
    set nets [list [get_nets [get_full_name $port]]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[regexp {^u_fifo\.ref_(data|valid)_q} $name]} {
                incr registers
            } elseif {![regexp {^(BUF|HB)} $master]} {
                error "hold-padding: [get_full_name $port] reaches $name ($master), not a buffer"
            } else {
                if {[string match hold* $name]} {
                    lappend hold_cells $cell
                } else {
                    lappend wire_cells $cell
                }
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    if {$registers != 1} {
        error "hold-padding: [get_full_name $port] reaches $registers capture registers, 1 expected"
    }
    lappend chain_lengths [expr {[llength $hold_cells] - $first}]
}
if {[llength $hold_cells] == 0} {
    error "hold-padding: no hold buffer on the reference bus"
}

set chain_lengths [lsort -integer $chain_lengths]
puts [format "hold-padding: hold buffers a chain %d to %d, %.1f on average" [lindex $chain_lengths 0] \
    [lindex $chain_lengths end] [expr {double([llength $hold_cells]) / [llength $ports]}]]

# cells of each level
set top_cells {}
set lane_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {$master eq "fakeram_256x128" || [llength [get_lib_cells -quiet */$master]] == 0} {
        continue
    }
    if {[string match u_lane_* [get_full_name $cell]]} {
        lappend lane_cells $cell
    } else {
        lappend top_cells $cell
    }
}

# area
proc cell_area {cells} {
    set area 0.0
    foreach cell $cells {
        set area [expr {$area + [get_property [get_lib_cells */[get_property $cell ref_name]] area]}]
    }
    return $area
}
foreach {group cells} [list "hold buffers" $hold_cells "other buffers" $wire_cells] {
    set count [dict create]
    foreach cell $cells {
        dict incr count [get_property $cell ref_name]
    }
    set mix [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $count] {format "%d %s" $number $master}] ", "]
    puts [format "hold-padding: %s on the 193 chains %d, %.1f um2 (%s)" $group [llength $cells] [cell_area $cells] $mix]
}
puts [format "hold-padding: top's own cells %.1f um2" [cell_area $top_cells]]

# power under each run's simulated activity
# Both runs annotate the same pins, so the workload's files replace the
# idle run's.
proc power_of {cells scene} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    return [expr {$sum * 1e3}]
}
set scene [sta::cmd_scene]
foreach run {idle workload} {
    set files [list $activity/${run}_top.saif]
    foreach lane {0 1 2 3 4 5 6 7} {
        lappend files $activity/${run}_lane_$lane.saif
    }
    foreach file $files {
        if {![file readable $file]} {
            error "hold-padding: cannot read $file"
        }
        read_saif -scope activity_window/bench/dut $file
    }
    set hold [power_of $hold_cells $scene]
    set wire [power_of $wire_cells $scene]
    set top [power_of $top_cells $scene]
    set all [expr {$top + [power_of $lane_cells $scene]}]
    puts [format "hold-padding: %s: hold buffers %.3f mW, other buffers %.3f mW, top's own cells %.3f mW, all standard cells %.3f mW" \
        $run $hold $wire $top $all]
    puts [format "hold-padding: %s: hold buffers %.1f%% of the top's own cells, %.1f%% of all standard cells" \
        $run [expr {100.0 * $hold / $top}] [expr {100.0 * $hold / $all}]]
}

# goal
set count [llength $hold_cells]
set verdict [expr {$count <= $limit ? "PASS" : "FAIL"}]
puts "hold-padding: $count hold buffers on the reference bus (limit $limit): $verdict"
if {$verdict ne "PASS"} {
    exit 1
}
