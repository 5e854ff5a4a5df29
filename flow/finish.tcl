# ============================================================================
# finish.tcl    extraction, final reports, database and netlist
# ============================================================================

source [file dirname [info script]]/open.tcl

open_stage $::env(FLOW_FINISH_FROM)
set ::clock_tree_built 1
read_constraints
set_layer_ranges

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patch shapes

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach scene {slow fast} { read_spef -corner $scene $build/final.spef }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/final_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $build/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
report_clock_skew > $build/final_skew.txt

# The last router's own report: detailed routing's, or an ECO round's
set drc_report $build/[dict get {route drt_violations.rpt eco eco_violations.rpt eco2 eco2_violations.rpt close close_violations.rpt} $::env(FLOW_FINISH_FROM)]
if {![file exists $drc_report]} { error "no router report $drc_report" }
set text [read [set handle [open $drc_report]]][close $handle]
set drc_count [regexp -all -line {^\s*violation type:} $text]

set summary [open $build/final_summary.txt w]
foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    puts $summary [format "%-22s %10.1f" ${scene}_setup_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $handle max]]]
    puts $summary [format "%-22s %10.1f" ${scene}_setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]]]
    puts $summary [format "%-22s %10.1f" ${scene}_hold_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $handle min]]]
}
puts $summary [format "%-22s %10d" route_drc_violations $drc_count]
puts $summary [format "%-22s %10d" instances [llength [$block getInsts]]]
puts $summary [format "%-22s %10.1f" cell_area_um2 [cell_area]]
close $summary
