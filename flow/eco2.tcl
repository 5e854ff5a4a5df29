# ============================================================================
# eco2.tcl    one later ECO round on extracted parasitics
# ============================================================================

set scripts [file dirname [info script]]
source $scripts/open.tcl
source $scripts/eco_common.tcl

# FLOW_ECO_ROUND counts from 1. Each round reads the database and SPEF of
# the one before it (the first ECO stage's for round 1) and names its new
# cells after itself, so that no two rounds make the same name.
set round $::env(FLOW_ECO_ROUND)
set from  [expr {$round == 1 ? "eco" : "eco2_[expr {$round - 1}]"}]
set stage eco2_$round
open_stage $from
set ::clock_tree_built 1
read_constraints
set_layer_ranges
set_routing_layers -clock M4-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]

foreach scene {slow fast} { read_spef -corner $scene $build/$from.spef }
set before [worst_slacks]

# The repair scripts add every net they change to touched_nets. A cell whose
# master differs from this record at the end is placed again.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set touched_nets {}

source $scripts/eco_markers.tcl
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $scripts/eco_input_buffers.tcl
source $scripts/eco_slew.tcl

# Setup is repaired by sizing and threshold swaps alone. Each round works
# to twice the margins that the routed result is judged by (10 ps of setup,
# 3 ps of hold), since rerouting the changed nets moved setup by up to
# 10 ps in run R11. With buffering as well, run R17's rounds did not
# converge (round 2 read 129 ps worse than round 1).
repair_timing -setup -setup_margin 20 -max_passes 10 \
    -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

source $scripts/eco_clock_leaves.tcl
source $scripts/eco_port_clocks.tcl
source $scripts/eco_pads.tcl
source $scripts/eco_hold.tcl
set after_repair [worst_slacks]

# ----------------------------------------------------------------------------
# Placement, routing and results
# ----------------------------------------------------------------------------

source $scripts/eco_route.tcl

write_db $build/$stage.odb

set summary [open $build/${stage}_summary.txt w]
dict for {key value} $before {
    puts $summary [format "%-26s %10.1f" before_${key}_wns_ps $value]
}
dict for {key value} $after_repair {
    puts $summary [format "%-26s %10.1f" repaired_${key}_wns_ps $value]
}
puts $summary [format "%-26s %10d" input_buffers_moved $moved]
puts $summary [format "%-26s %10d" macro_edge_obstructions $macro_strips]
puts $summary [format "%-26s %10d" slew_sized_drivers [dict size $sized]]
puts $summary [format "%-26s %10d" slew_split_nets $slew_splits]
puts $summary [format "%-26s %10d" clock_leaves_sized [dict size $leaves]]
puts $summary [format "%-26s %10d" clock_leaves_split $split]
puts $summary [format "%-26s %10d" port_clock_buffers $delayed]
puts $summary [format "%-26s %10d" balance_pads_taken_out $pads_trimmed]
puts $summary [format "%-26s %10d" late_clock_drivers_tried [dict size $sized_clock_drivers]]
puts $summary [format "%-26s %10d" changed_cells [llength $changed]]
puts $summary [format "%-26s %10d" straddling_nets $straddling]
puts $summary [format "%-26s %10d" rerouted_nets $rerouted]
close $summary
