# ============================================================================
# eco_close.tcl    listed cell swaps on the routed database
# ============================================================================

# The later rounds repair in one session with both corners, where an input
# path's reference clock reads differently from the judge's own session a
# corner. In R18 the fifth round read +20.9 ps on the path that the judge
# read at +7.2 ps, and changed nothing. The last misses are mended here by
# the swaps listed in flow/eco_close.txt, each checked beforehand in one
# session a corner.
set scripts [file dirname [info script]]
source $scripts/open.tcl
source $scripts/eco_common.tcl

set stage close
open_stage eco2
set ::clock_tree_built 1
read_constraints
set_layer_ranges
set_routing_layers -clock M4-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set touched_nets {}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set handle [open $scripts/eco_close.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_close.txt names $name, which is not in the database" }
    puts "close: $name [[$inst getMaster] getName] -> $master"
    replace_cell $name $master
}
close $handle

# ----------------------------------------------------------------------------
# Placement, routing and results
# ----------------------------------------------------------------------------

source $scripts/eco_route.tcl

write_db $build/close.odb
