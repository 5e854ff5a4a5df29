# ============================================================================
# global_place.tcl    scan swap and timing-driven global placement
# ============================================================================

source [file dirname [info script]]/open.tcl

open_stage floorplan
read_constraints
set_layer_ranges
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ----------------------------------------------------------------------------

# Synthesis buffers go, and every port gets a buffer of its own
remove_buffers
buffer_ports

# Each constant load of synthesis gets its own tie cell beside it
set primary_vt [lindex $vt_flavours 0]
repair_tie_fanout TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary_vt/H

source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/region_gates.tcl
source [file dirname [info script]]/port_buffers.tcl
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set placement_args [list -timing_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(FLOW_ROUTABILITY)} { lappend placement_args -routability_driven }
utl::teeStringBegin
global_placement {*}$placement_args
set text [utl::teeStringEnd]

# ----------------------------------------------------------------------------
# Scan chains, then supplies for every new cell
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl
foreach inst [concat $gates $port_buffers] { $inst setPlacementStatus PLACED }
global_connect

# Last overflow and congestion estimate of the placer
set overflow [lindex [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|} $text] end]
set congestion [lindex [regexp -all -inline {final weighted congestion: ([0-9.]+)} $text] end]
set tiles [lindex [regexp -all -inline {overflowed tiles: (\d+ \([0-9.]+%\))} $text] end]

estimate_parasitics -placement
set slow [sta::find_scene slow]
set summary [open $build/global_place_summary.txt w]
puts $summary [format "%-22s %10s" density_overflow $overflow]
puts $summary [format "%-22s %10s" routing_congestion $congestion]
puts $summary [format "%-22s %10s" overflowed_tiles $tiles]
puts $summary [format "%-22s %10.1f" slow_setup_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $summary [format "%-22s %10.1f" slow_setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
close $summary

write_db $build/global_place.odb
