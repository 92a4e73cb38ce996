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

# simulated activity: the top's own file and one file a lane, each written
# under the path of the design in the bench
foreach file $::env(POWER_ACTIVITY) {
    if {![file readable $file]} {
        error "power: cannot read $file"
    }
    read_saif -scope $::env(POWER_SCOPE) $file
}

# annotated share of each level's cell pins
set scene [sta::cmd_scene]
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set name [get_full_name $instance]
    if {![regexp {^(u_lane_[0-7])/} $name -> level]} {
        set level top
    }
    foreach pin [get_pins -of_objects $instance] {
        incr pins($level)
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated($level)
        } elseif {[sta::is_clock $pin]} {
            incr clock_pins($level)
        } elseif {![info exists missing($level)] || [llength $missing($level)] < 5} {
            lappend missing($level) [get_full_name $pin]
        }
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

# units of the top
# A cell whose name carries an RTL instance of the top (u_fifo, u_hist_3)
# belongs to that unit, and the SRAM clock buffers and gates to the SRAM
# clocks. A clock cell without such a name belongs to the unit of the gate
# above it, or to the tree of the clock port that drives it. Any other cell
# without one, as synthesis and the repairs name them, belongs to the unit of
# all the cells it feeds, or is shared when they lie in several units, in a
# lane or at a port.
proc name_unit {name} {
    if {[regexp {^u_hist_[0-7]\.u_ram_gate} $name] || [string match clk_sram_* $name]} {
        return u_hist_ram
    }
    if {[regexp {^(u_[A-Za-z]+)(_[0-9]+)?\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc clock_unit {instance} {
    upvar #0 clock_units known
    set name [get_full_name $instance]
    if {[info exists known($name)]} {
        return $known($name)
    }
    set unit [name_unit $name]
    if {$unit eq ""} {
        set unit shared
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            foreach port [get_ports -quiet -of_objects $net] {
                set unit tree_[get_full_name $port]
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {![get_property $cell is_hierarchical]} {
                    set unit [clock_unit $cell]
                }
            }
        }
    }
    set known($name) $unit
    return $unit
}

proc load_units {instance} {
    upvar #0 load_units known
    set name [get_full_name $instance]
    if {[info exists known($name)]} {
        return $known($name)
    }
    set units {}
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend units port
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_hierarchical]} {
                lappend units lane
                continue
            }
            set unit [name_unit [get_full_name $cell]]
            if {$unit ne ""} {
                lappend units $unit
            } else {
                lappend units {*}[load_units $cell]
            }
        }
    }
    set known($name) [lsort -unique $units]
    return $known($name)
}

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

    if {$level eq "top"} {
        set unit [name_unit $name]
        if {$unit eq "" && $kind eq "clock"} {
            set unit [clock_unit $instance]
        } elseif {$unit eq ""} {
            set units [load_units $instance]
            set unit [expr {[llength $units] == 1 && $units ni {port lane} ? [lindex $units 0] : "shared"}]
        }
        add_power top/unit/$unit/$kind $values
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
foreach level [concat top $lanes] {
    foreach count {pins annotated clock_pins} {
        if {![info exists ${count}($level)]} {
            set ${count}($level) 0
        }
    }
    puts $channel [format "pins %s %d of %d annotated, %d clock pins not" $level $annotated($level) \
        $pins($level) $clock_pins($level)]
    if {[info exists missing($level)]} {
        foreach pin $missing($level) {
            puts $channel "unannotated $pin"
        }
    }
}
puts $channel [format "lane_clock_density_per_ns %s" [join [lmap density $lane_clocks {format %.4f [expr {$density * 1e-9}]}]]]
puts $channel "cells $cells"
puts $channel "# group internal switching leakage total, mW"
foreach group [lsort -dictionary [array names totals]] {
    puts $channel [format "power %s %s" $group [join [lmap value $totals($group) {format %.4f [expr {$value * 1e3}]}]]]
}
close $channel
report_power -digits 4 >> $report
puts "power: $run written to $report"
