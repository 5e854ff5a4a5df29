# ============================================================================
# rev12_round.tcl    repair round of revision 1.2, start cells held
# ============================================================================

source [file dirname [info script]]/../flow/open.tcl

# REV12_ROUND counts from 1 and reads the last round's database and SPEF
# (the cone copy's for round 1)
set round $::env(REV12_ROUND)
set from  [expr {$round == 1 ? "eco" : "round[expr {$round - 1}]"}]
set stage round$round
open_stage $from
set ::clock_tree_built 1
read_constraints
set_layer_ranges
set_routing_layers -clock M4-M7
set_dont_use $dont_use_cells
foreach scene {slow fast} { read_spef -corner $scene $build/$from.spef }

set block [ord::get_db_block]

proc worst_slacks {} {
    set slacks [dict create]
    foreach scene {slow fast} {
        set handle [sta::find_scene $scene]
        dict set slacks ${scene}_setup [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
        dict set slacks ${scene}_hold  [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
    }
    return $slacks
}
set before [worst_slacks]

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Start cells and clock tree
# ----------------------------------------------------------------------------

# The revision's own cells are those that the cone copy and the earlier
# rounds added. Every other cell is release 1.1's and keeps its place.
set revision [dict create]
set lists [list $build/eco_cells.txt]
for {set earlier 1} {$earlier < $round} {incr earlier} { lappend lists $build/round${earlier}_cells.txt }
foreach path $lists {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^added (\S+)$} $line -> name]} { dict set revision $name 1 }
    }
    close $handle
}

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# The tree keeps its cells and sizes: every cell from a register's clock
# pin up to the clock ports is held, with its nets
set tree [dict create]
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
            if {[$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $tree [$inst getName]] || [[$inst getMaster] isSequential]} continue
        dict set tree [$inst getName] 1
        $inst setDoNotTouch 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
    }
}
puts "rev12 round $round: [dict size $tree] clock-tree cells held"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Each round works to twice the judged margins (10 ps of setup, 3 ps of
# hold), as release 1.1's rounds do. Slew is repaired to 270 ps, since
# rerouted wires read up to 35 ps above their estimate against the judged
# 300 ps (release 1.1, run R10).
# Only the revision's own nets are repaired for slew, since release 1.1
# has nets between 270 and 300 ps that need nothing.
set_max_transition 270 [current_design]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set own 0
    foreach iterm [$net getITerms] {
        if {[dict exists $revision [[$iterm getInst] getName]]} { set own 1; break }
    }
    if {$own} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
repair_design
foreach net $held_nets { $net setDoNotTouch 0 }
repair_timing -setup -setup_margin 20 -max_passes 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 2} message]} {
    puts "rev12 round $round: hold repair stopped: $message"
}
set after_repair [worst_slacks]

# ----------------------------------------------------------------------------
# Sizes in place
# ----------------------------------------------------------------------------

# A start cell keeps a new size only where the wider cell fits its own
# place between its neighbours in the row, so that no start cell moves
set rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict exists $revision $name]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}

set kept 0
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict exists $revision $name]} continue
    set original [dict get $masters $name]
    if {[[$inst getMaster] getName] eq $original} continue
    lassign [dict get $places $name] x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set fits [expr {$right <= [[$block getCoreArea] xMax]}]
    foreach neighbour [dict get $rows $y] {
        lassign $neighbour left_edge right_edge other
        if {$other ne $name && $left_edge < $right && $right_edge > $x} { set fits 0; break }
    }
    if {$fits} {
        incr kept
    } else {
        replace_cell $name $original
        incr reverted
    }
    $inst setLocation $x $y
}
puts "rev12 round $round: $kept start cells sized in place, $reverted sizes taken back"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

set new_cells {}
set changed {}
set locked {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend new_cells $inst
        lappend changed $inst
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} { lappend changed $inst }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && ![dict exists $revision $name] && [dict get $places $name] ne [$inst getLocation]} {
        incr moved
    }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}

# Nets whose wires hold a pin across a gcell line near the change lose
# their wires too, or the router stops with DRT-1231
write_db $build/${stage}_placed.odb
set handle [open $build/${stage}_changed_nets.txt w]
foreach name [dict keys $touched] { puts $handle $name }
close $handle
exec env STRADDLE_DB=$build/${stage}_placed.odb STRADDLE_CHANGED=$build/${stage}_changed_nets.txt \
    STRADDLE_REACH_UM=4 STRADDLE_OUT=$build/${stage}_straddle.txt openroad -python -no_init -no_splash -exit \
    [file dirname [info script]]/pin_straddle.py >@ stdout 2>@ stderr
set straddling 0
set handle [open $build/${stage}_straddle.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] < 1} continue
    set name [lindex [split $line] 0]
    if {![dict exists $touched $name]} {
        dict set touched $name [$block findNet $name]
        incr straddling
    }
}
close $handle

set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $build/${stage}_violations.rpt -droute_end_iter $::env(FLOW_DRT_END_ITER) -verbose 1

set fill_cells {}
foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
write_db $build/$stage.odb

set handle [open $build/${stage}_cells.txt w]
puts $handle "# cells added by round $round of revision 1.2"
puts $handle "# Generated by eco/rev12_round.tcl"
foreach inst $new_cells { puts $handle "added [$inst getName]" }
close $handle

set summary [open $build/${stage}_summary.txt w]
dict for {key value} $before {
    puts $summary [format "%-26s %10.1f" before_${key}_wns_ps $value]
}
dict for {key value} $after_repair {
    puts $summary [format "%-26s %10.1f" repaired_${key}_wns_ps $value]
}
puts $summary [format "%-26s %10d" cells_added [llength $new_cells]]
puts $summary [format "%-26s %10d" start_cells_sized $kept]
puts $summary [format "%-26s %10d" sizes_taken_back $reverted]
puts $summary [format "%-26s %10d" start_cells_moved $moved]
puts $summary [format "%-26s %10d" straddling_nets $straddling]
puts $summary [format "%-26s %10d" rerouted_nets $rerouted]
close $summary
