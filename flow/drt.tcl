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

# ----------------------------------------------------------------------------
# Filler and decap cells
# ----------------------------------------------------------------------------

set primary_vt [lindex $vt_flavours 0]
filler_placement [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    string cat ${cell}_ASAP7_75t_$primary_vt
}]
check_placement -verbose
global_connect

write_db $build/route.odb
