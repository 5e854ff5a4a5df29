# ============================================================================
# views_timing.tcl    port arcs of the block or of its model
# ============================================================================

source flow/kit.tcl

set role    $::env(TIMING_ROLE)
set corner  $::env(TIMING_CORNER)
set sdc     $::env(TIMING_SDC)
set arcs    $::env(TIMING_ARCS)
set count   $::env(TIMING_COUNT)
set_thread_count 1

proc give_up {message} {
    puts "TIMING-ERROR $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212
if {$role eq "sdc"} {
    foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
    read_db $::env(TIMING_ODB)
} elseif {$role eq "block"} {
    foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
    read_db $::env(TIMING_ODB)
    read_spef $::env(TIMING_SPEF)
} else {
    # The parent sees the model, its LEF and the port drivers alone
    foreach lib [cell_libs $corner R] {
        if {[string match *INVBUF* $lib]} { read_liberty $lib }
    }
    read_liberty $::env(TIMING_LIB)
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $::env(TIMING_LEF)
    read_verilog $::env(TIMING_WRAPPER)
    link_design $::env(TIMING_WRAPPER_TOP)
}
puts "TIMING-SDC $sdc"
read_sdc $sdc

# A mode's SDC is only read, in a session without the helper procedures
if {$role eq "sdc"} {
    puts "TIMING-CLOCKS [llength [all_clocks]]"
    puts "TIMING-DONE $role $corner"
    exit 0
}

# ----------------------------------------------------------------------------
# Arcs chosen on the block
# ----------------------------------------------------------------------------

proc is_port {pin} { expr {[get_ports -quiet [get_full_name $pin]] ne ""} }
proc bus_of {name} { regsub {\[\d+\]$} $name {} }

# The worst port paths of distinct buses. An input counts only when its
# worst path ends on a register or macro, an output when it starts on one.
proc choose {side} {
    set chosen {}
    set buses {}
    if {$side eq "input"} {
        set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                       -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set paths [find_timing_paths -to [all_outputs] -path_delay max \
                       -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set port  [expr {$side eq "input" ? $start : $end}]
        set other [expr {$side eq "input" ? $end : $start}]
        if {![is_port $port] || [is_port $other]} continue
        set name [get_full_name $port]
        if {[bus_of $name] in $buses} continue
        lappend buses [bus_of $name]
        lappend chosen $name
        if {[llength $chosen] == $::count} break
    }
    return $chosen
}

if {$role eq "block"} {
    set handle [open $arcs w]
    foreach side {input output} {
        set names [choose $side]
        if {[llength $names] < $count} { give_up "only [llength $names] ${side}s with port paths" }
        foreach name $names { puts $handle "$side $name" }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Slack of each arc
# ----------------------------------------------------------------------------

proc worst {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set handle [open $arcs]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
    lassign $line side name
    if {$side eq "input"} {
        set checks [list setup [worst -from [get_ports $name] -path_delay max] \
                        hold [worst -from [get_ports $name] -path_delay min]]
    } else {
        set checks [list output [worst -to [get_ports $name] -path_delay max]]
    }
    foreach {check found} $checks {
        if {$found eq ""} { give_up "no $check path at port $name" }
        lassign $found slack start end
        puts [format "TIMING %s %s %s %.3f %s %s" $role $check $name $slack $start $end]
    }
}
puts "TIMING-DONE $role $corner"
