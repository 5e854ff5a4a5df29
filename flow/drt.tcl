# ============================================================================
# drt.tcl    detailed routing and filler cells
# ============================================================================

source [file dirname [info script]]/open.tcl

open_stage grt
set ::clock_tree_built 1
read_constraints
set_layer_ranges
set_routing_layers -clock M4-M7

if {![grt::have_routes]} { error "grt.odb holds no global routes" }

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router stops after pass FLOW_DRT_END_ITER (counted from 0), so that a
# run ends in a known time with its violations reported.
detailed_route \
    -output_drc $build/drt_violations.rpt \
    -output_maze $build/drt_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(FLOW_DRT_END_ITER) \
    -verbose 1

write_db $build/drt.odb
