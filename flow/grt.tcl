# ============================================================================
# grt.tcl    global routing and repair on routed parasitics
# ============================================================================

source [file dirname [info script]]/open.tcl

open_stage cts
set ::clock_tree_built 1
read_constraints

# Wire parasitics fitted on this design's extraction, from global routing on
source [file dirname [info script]]/layer_rc.tcl
set_layer_ranges
set_dont_use $dont_use_cells

set hold_margin  5
set setup_margin 10

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Clock nets held to M5 and M6 overflowed: every leaf stacks vias through the
# M5 straps. M2 and M3 carry the pin access, and with only 15% of them held
# back the detailed router left 58,000 violations there after its first
# pass, so they keep 30% and 20%. M4 to M7 keep 5%: at 15% the first route
# of the spread placement overflowed over the read-buffer SRAMs, where the
# east channel's nets cross on M6 alone (runs/ record R9).
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05
global_route -congestion_iterations 50 -congestion_report_file $build/grt_congestion_first.rpt -verbose
estimate_parasitics -global_routing
set first_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set first_hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

# ----------------------------------------------------------------------------
# Repair, routed again where cells changed
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 20 -repair_tns 100
# The delay cells are freed for hold repair alone. Most misses are on the
# port inputs, whose minimum delay of 0 counts from the mean register, and
# a delay cell there replaces two or three buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/grt_congestion.rpt
estimate_parasitics -global_routing

# Nets that repair changed are estimated from placement until they are
# routed, and in run R17 the rerouted result read 230 ps worse than the
# repair's own figure. Setup is repaired again on the rerouted wires,
# at most twice, while it still misses its margin.
for {set pass 1} {$pass <= 2} {incr pass} {
    set rerouted_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    puts [format "reroute %d: setup %.1f ps at the slow corner" $pass $rerouted_setup]
    if {$rerouted_setup >= 0} break
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -max_passes 20 -repair_tns 100
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
        puts "hold repair stopped: $message"
    }
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $build/grt_congestion.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose

write_db $build/grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/grt_electrical.txt
report_clock_skew > $build/grt_skew.txt

set summary [open $build/grt_summary.txt w]
puts $summary [format "%-22s %10.1f" first_slow_setup_wns_ps $first_setup]
puts $summary [format "%-22s %10.1f" first_fast_hold_wns_ps $first_hold]
foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    puts $summary [format "%-22s %10.1f" ${scene}_setup_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $handle max]]]
    puts $summary [format "%-22s %10.1f" ${scene}_setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]]]
    puts $summary [format "%-22s %10.1f" ${scene}_hold_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $handle min]]]
}
puts $summary [format "%-22s %10.1f" cell_area_um2 [cell_area]]
close $summary
