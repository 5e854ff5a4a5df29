# ============================================================================
# views_extract.tcl    parasitics of the final database
# ============================================================================

source flow/kit.tcl

set odb    $::env(VIEWS_ODB)
set output $::env(VIEWS_OUT)
set_thread_count 1

read_db $odb

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The extraction rules hold no via resistance, so each cut takes the kit's
# figure from setRC.tcl (kOhm a cut). V9 has none there and takes V8's.
set tech [ord::get_db_tech]
set handle [open $kit_dir/setRC.tcl]
set cuts {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        dict set cuts $layer [expr {$kohm * 1000.0}]
    }
}
close $handle
if {![dict exists $cuts V8]} { error "setRC.tcl gives no resistance for V8" }
if {![dict exists $cuts V9]} { dict set cuts V9 [dict get $cuts V8] }

dict for {layer ohms} $cuts {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "no cut layer $layer in the technology" }
    $found setResistance $ohms
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} { puts [format "cut %-3s %6.2f ohm" [$layer getName] [$layer getResistance]] }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one rule set, so every corner gets this one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $output
puts "VIEWS-SPEF $output"
