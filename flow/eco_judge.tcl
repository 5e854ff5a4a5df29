# ============================================================================
# eco_judge.tcl    an ECO round's routed result against the targets
# ============================================================================

# One session for each corner and mode (JUDGE_CORNER, JUDGE_MODE), so that
# no other corner's delays reach the figures. Prints one JUDGE line per item
# (value, target, PASS or MISS) and JUDGE-DONE at the end.

source [file dirname [info script]]/kit.tcl

set corner $::env(JUDGE_CORNER)
set mode   $::env(JUDGE_MODE)
set_thread_count 1
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The targets of release 1.1, each inside its sign-off limit: setup 10 ps at
# SS, hold 3 ps at every corner, data slew 300 ps (limit 320), clock slew
# 55 ps at TT (limit 60) and port registers within 55 ps of the mean (limit
# 62.5)
set setup_target      10.0
set hold_target        3.0
set data_slew_target 300.0
set clock_slew_target 55.0
set port_skew_target  55.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $::env(JUDGE_ODB)
read_spef $::env(JUDGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bajada_cm.$mode.sdc
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
foreach master $macro_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

proc judge {item value target better} {
    set pass [expr {$better eq "above" ? $value >= $target : $value <= $target}]
    puts [format "JUDGE %s %-5s %-12s %8.1f %8.1f %s" $::corner $::mode $item $value $target \
        [expr {$pass ? "PASS" : "MISS"}]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

if {$corner eq "SS" && $mode eq "func"} {
    judge setup [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_target above
}
judge hold [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_target above

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Clock pins are the register and clock-gate clock inputs; every other pin
# with a slew is data, and so is every port but the clock ports. In run R13
# the judge read pins alone, passed the rounds at 303 ps, and the sign-off
# run then found fb_wdat_data[21] at 385 ps at SS.
set clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
set data_slew 0.0
set clock_slew 0.0
set worst_data ""
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_ports [lmap port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set data_port_names [dict create]
foreach port $data_ports { dict set data_port_names [get_full_name $port] 1 }
foreach pin [concat [get_pins -hierarchical *] $data_ports] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
        set clock_slew [expr {max($clock_slew, $slew)}]
    } elseif {([dict exists $data_port_names $name] || ![llength [get_property $pin clocks]]) && $slew > $data_slew} {
        set data_slew $slew
        set worst_data $name
    }
}
judge data_slew $data_slew $data_slew_target below
puts "JUDGE-WORST data_slew $corner $worst_data"
if {$corner eq "TT"} {
    judge clock_slew $clock_slew $clock_slew_target below
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    source [file dirname [info script]]/port_registers.tcl
    set port_registers [port_registers]
    lassign [::clock_arrival::measure clk] name arrivals means
    if {[dict size $means] != 1} { error "[dict size $means] corners measured, one expected" }
    set mean [lindex [dict values $means] 0]
    set skew 0.0
    dict for {pin corners} $arrivals {
        set register [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $port_registers $register]} continue
        set skew [expr {max($skew, abs([lindex [dict values $corners] 0] - $mean) * 1e12)}]
    }
    judge port_skew $skew $port_skew_target below
}
puts "JUDGE-DONE $corner $mode"
