set platform $::env(PLATFORM_DIR)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so each via takes the
# kit's figure from the platform's RC settings (kohm there, ohm here).
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "no via resistance in $platform/setRC.tcl"
}

# one rule set serves every corner of the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $cuts via resistances, $::env(EXTRACT_SPEF)"
