# ============================================================================
# power_loads.tcl    power of one activity window, routed database
# ============================================================================

source flow/kit.tcl

set window $::env(LOADS_WINDOW)
set vcd    $::env(LOADS_VCD)
set scope  $::env(LOADS_SCOPE)
set odb    $::env(LOADS_ODB)
set spef   $::env(LOADS_SPEF)
set sdc    $::env(LOADS_SDC)
set corner $::env(LOADS_CORNER)
set_thread_count 1

proc give_up {message} {
    puts "LOADS-ERROR $::window $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $odb

set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $spef

# A driver without loads (an unread input bit) needs no parasitics
set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set lines [split $report "\n"]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set partial_line [lsearch -inline -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $partial_line eq ""} { give_up "parasitic annotation report not understood" }
regexp {^Found (\d+)} [lindex $lines $first] -> listed
regexp {^Found (\d+)} $partial_line -> partial
set missing $partial
foreach line [lrange $lines [expr {$first + 1}] [expr {$first + $listed}]] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
        puts "unannotated driver with loads: $name"
        incr missing
    }
}
puts "SPEF: $listed drivers without parasitics, $partial partial, $missing of them with loads"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope $scope $vcd

set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
set pins 0
set vcd_pins 0
foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^\s*(vcd|saif|input|unannotated)\s+(\d+)\s*$} $line -> origin count]} {
        give_up "activity line not understood: $line"
    }
    incr pins $count
    if {$origin eq "vcd"} { set vcd_pins $count }
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

report_power -digits 6

# Groups total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total, in watts
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} { give_up "design_power gave [llength $groups] values, not 24" }
lassign [lrange $groups 0 3]   internal switching leakage total
lassign [lrange $groups 16 19] macro_internal macro_switching macro_leakage macro_total
lassign [lrange $groups 20 23] pad_internal pad_switching pad_leakage pad_total

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict incr macros [[$inst getMaster] getName] }
}

set mw 1e3
puts [format "LOADS %s cell_mw %.6f internal_mw %.6f switching_mw %.6f leakage_mw %.6f liberty_macro_mw %.6f pad_mw %.6f" \
          $window [expr {($total - $macro_total - $pad_total) * $mw}] \
          [expr {($internal - $macro_internal - $pad_internal) * $mw}] \
          [expr {($switching - $macro_switching - $pad_switching) * $mw}] \
          [expr {($leakage - $macro_leakage - $pad_leakage) * $mw}] [expr {$macro_total * $mw}] [expr {$pad_total * $mw}]]
puts [format "LOADS-PINS %s vcd %d all %d spef_missing %d" $window $vcd_pins $pins $missing]
dict for {master count} $macros { puts "LOADS-MACRO $window $master $count" }
