# ============================================================================
# gate_enable.tcl    setup of the predictor bank gate's enable path
# ============================================================================

# One session at one corner (GATE_CORNER, default SS) in func, with the
# sign-off derates, on a routed database and its SPEF (GATE_ODB, GATE_SPEF)

source [file dirname [info script]]/../flow/kit.tcl

set corner [expr {[info exists ::env(GATE_CORNER)] ? $::env(GATE_CORNER) : "SS"}]
set_thread_count 1
suppress_message STA 1212

foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $::env(GATE_ODB)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bajada_cm.func.sdc
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
foreach master $macro_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

set enable [get_pins u_predictor.u_bank_gate1.u_icg/ENA]
if {[llength $enable] != 1} { error "gate_enable: no pin u_predictor.u_bank_gate1.u_icg/ENA" }
report_checks -path_delay max -to $enable -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts [format "GATE-ENABLE %s setup slack %.1f ps" $corner [get_property $enable slack_max]]
