# ============================================================================
# eco.tcl    timing repair on the routed database, then incremental routing
# ============================================================================

source [file dirname [info script]]/open.tcl

open_stage route
set ::clock_tree_built 1
read_constraints
set_layer_ranges
set_routing_layers -clock M4-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set hold_margin  5
set setup_margin 5

# ----------------------------------------------------------------------------
# Parasitics of the routed wires, extracted in a session of their own
# ----------------------------------------------------------------------------

foreach scene {slow fast} { read_spef -corner $scene $build/route.spef }

set before [dict create]
foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    dict set before ${scene}_setup [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
    dict set before ${scene}_hold  [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Moves that rewire an existing net in place (pin swaps, clones, buffer
# removal) are left out, so every changed net touches a new or resized cell
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 10 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# The delay cells are freed for hold repair alone. Most misses are on the
# port inputs, whose minimum delay of 0 counts from the mean register, and
# a delay cell there replaces two or three buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
    puts "hold repair stopped: $message"
}

# Only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: [llength $changed] new or resized cells, $rerouted nets rerouted"
global_connect
global_route -end_incremental

detailed_route \
    -output_drc $build/eco_violations.rpt \
    -droute_end_iter $::env(FLOW_DRT_END_ITER) \
    -verbose 1

set fill_cells {}
foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/eco.odb

set summary [open $build/eco_summary.txt w]
dict for {key value} $before {
    puts $summary [format "%-22s %10.1f" before_${key}_wns_ps $value]
}
puts $summary [format "%-22s %10d" changed_cells [llength $changed]]
puts $summary [format "%-22s %10d" rerouted_nets $rerouted]
close $summary
