# ============================================================================
# power_ratio.tcl    power of one bench window at the typical corner
# ============================================================================

source flow/kit.tcl

set run     $::env(POWER_RUN)
set vcd     $::env(POWER_VCD)
set scope   $::env(POWER_SCOPE)
set netlist $::env(POWER_NETLIST)
set odb     [expr {[info exists ::env(POWER_ODB)]  ? $::env(POWER_ODB)  : ""}]
set spef    [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set_thread_count $::env(POWER_THREADS)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib [concat [cell_libs TT] [macro_libs]] { read_liberty $lib }

if {$odb ne ""} {
    read_db $odb
} else {
    foreach lef [lef_files] { read_lef $lef }
    read_verilog $netlist
    link_design bajada_cm
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# A routed database has its clock tree, so the clocks are propagated
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc constraints/bajada_cm.func.sdc

proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        return -1
    }
    if {$net in {"" NULL}} { return 0 }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Drivers without loads (unused input bits) need no parasitics and are not
# counted against the SPEF
set spef_unannotated -1
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
    set spef_report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set lines [split $spef_report "\n"]
    set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
    set partial_line [lsearch -inline -regexp $lines {^Found \d+ partially unannotated drivers}]
    if {$first < 0 || $partial_line eq ""} {
        puts "POWER-RUN $run ERROR parasitic annotation report not understood"
        exit 1
    }
    regexp {^Found (\d+)} [lindex $lines $first] -> listed
    regexp {^Found (\d+)} $partial_line -> partial
    set spef_unannotated $partial
    set unloaded 0
    foreach line [lrange $lines [expr {$first + 1}] [expr {$first + $listed}]] {
        set loads [load_count [string trim $line]]
        if {$loads == 0} {
            incr unloaded
        } else {
            incr spef_unannotated
            puts "unannotated driver with loads: [string trim $line] ($loads)"
        }
    }
    puts "SPEF: $listed drivers unannotated, $unloaded of them without loads, $partial partially annotated"
} elseif {$odb ne ""} {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "ESTIMATE from placement wires"
} else {
    set parasitics "ESTIMATE without wires, pin loads only"
}
puts "parasitics: $parasitics"

# ----------------------------------------------------------------------------
# Activity of the window
# ----------------------------------------------------------------------------

read_vcd -scope $scope $vcd

# The annotation report is text only. It gives a count for each origin of
# activity, and the counts add up to every pin of the design.
set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
puts $annotation
set counts [dict create]
foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^\s*(vcd|saif|input|unannotated)\s+(\d+)\s*$} $line -> origin count]} {
        puts "POWER-RUN $run ERROR annotation line not understood: $line"
        exit 1
    }
    dict set counts $origin $count
}
set pins 0
dict for {origin count} $counts { incr pins $count }
set vcd_pins [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

report_power -digits 6

# design_power gives internal, switching, leakage and total for the groups
# total, sequential, combinational, clock, macro and pad, in watts
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
    puts "POWER-RUN $run ERROR design_power gave [llength $groups] values, not 24"
    exit 1
}
set total_w [lindex $groups 3]
set macro_w [lindex $groups 19]

puts [format "POWER-RUN %s total_mw %.6f macro_mw %.6f vcd_pins %d pins %d spef_unannotated %d" \
          $run [expr {$total_w * 1e3}] [expr {$macro_w * 1e3}] $vcd_pins $pins $spef_unannotated]
