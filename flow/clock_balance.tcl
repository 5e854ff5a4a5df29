# ============================================================================
# clock_balance.tcl    delay ahead of clock gates whose branch is early
# ============================================================================

# The tree builder balances gated branches coarsely, and a whole region can
# reach its registers well before the rest. Each gate whose sinks arrive
# early against the median of their clock gets buffers ahead of its clock
# pin, region gates first, then the leaf gates below them. The delay of one
# buffer is measured on the gate itself, so the count suits the corner and
# the load.
set balance_cell     BUFx2_ASAP7_75t_[lindex $vt_flavours 0]
set balance_slack    15.0
set balance_limit    16

set block [ord::get_db_block]

proc clock_arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

proc clock_of {pin_name} {
    set clocks [get_property [get_pins $pin_name] clocks]
    if {[llength $clocks] != 1} { return "" }
    get_full_name [lindex $clocks 0]
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

# Register sinks below a gate, through buffers and gates
proc gate_sinks {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match ICG* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$pin eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend sinks "[$inst getName]/$pin"
            }
        }
    }
    return $sinks
}

proc sink_mean {sinks} {
    set total 0.0
    set count 0
    foreach sink $sinks {
        set arrival [clock_arrival $sink]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : ""}
}

# Gates between the clock port and this gate, the nearest first
proc gate_ancestors {gate} {
    set ancestors {}
    set net [[$gate findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend ancestors [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $ancestors
}

# ----------------------------------------------------------------------------
# Targets: the median register arrival of each clock
# ----------------------------------------------------------------------------

set arrivals [dict create]
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set ancestors [gate_ancestors $inst]
        lappend gates [list [llength $ancestors] [$inst getName] $inst $ancestors]
        continue
    }
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set pin "[$inst getName]/CLK"
    set clock [clock_of $pin]
    set arrival [clock_arrival $pin]
    if {$clock ne "" && $arrival ne ""} { dict lappend arrivals $clock $arrival }
}
set targets [dict create]
dict for {clock values} $arrivals {
    dict set targets $clock [median $values]
    puts [format "clock %s: %d registers, median arrival %.1f ps" $clock [llength $values] [dict get $targets $clock]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Every SRAM hangs on a clock gate, which the resizer may not size, and the
# predictor's bank gates drove their pins at up to 406 ps of slew (runs/
# record R8). Each SRAM gets a chain of buffers from its gate, one at least
# every 40 um and the last at the pin. An early SRAM gets enough of them to
# come to sram_lead ahead of the median register, a lead that its 218 ps
# clock to output covers at the fast corner.
set sram_lead    100.0
set sram_spacing 40.0
set sram_cell BUFx4_ASAP7_75t_[lindex $vt_flavours 0]
set sram_step 0.0
set sram_serial 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin $name/clk
    set clock [clock_of $pin]
    set arrival [clock_arrival $pin]
    if {$clock eq "" || $arrival eq "" || ![dict exists $targets $clock]} { error "$pin has no clock arrival" }
    set early [expr {[dict get $targets $clock] - $sram_lead - $arrival}]

    set driver NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { error "$pin has no driver" }
    set from [$driver getBBox]
    set to [[$inst findITerm clk] getBBox]
    set x0 [micron [$from xMin]]
    set y0 [micron [$from yMin]]
    set x1 [micron [$to xMin]]
    set y1 [micron [$to yMin]]
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

    # Buffers are spread from the pin back to the gate, at a nominal 20 ps
    # each until the step is measured on the first chain
    set by_distance [expr {1 + int($distance / $sram_spacing)}]
    set by_delay [expr {$early < $balance_slack ? 0 : max(1, round($early / ($sram_step > 0.0 ? $sram_step : 20.0)))}]
    set planned [expr {max($by_distance, $by_delay)}]
    set load [get_pins $pin]
    set wanted $planned
    set count 0
    while {$count < $wanted} {
        set fraction [expr {min(1.0, $count / double($planned))}]
        set location [list [expr {$x1 + ($x0 - $x1) * $fraction}] [expr {$y1 + ($y0 - $y1) * $fraction}]]
        insert_buffer -buffer_cell $sram_cell -load_pins $load -location $location \
            -buffer_name sram_clock_$sram_serial -net_name sram_clock_net_$sram_serial
        set load [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]] -filter "direction == input"]
        incr sram_serial
        incr count
        if {$sram_step == 0.0 && $by_delay > 1} {
            estimate_parasitics -placement
            if {$count == 1} {
                set first [clock_arrival $pin]
            } else {
                set sram_step [expr {[clock_arrival $pin] - $first}]
                if {$sram_step <= 1.0} { error "an SRAM clock buffer adds $sram_step ps" }
                set wanted [expr {max($by_distance, round($early / $sram_step))}]
            }
        }
    }
    puts [format "%-58s %5.1f ps early, %5.1f um from its driver, %2d buffers" $pin $early $distance $count]
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts [format "%-58s arrival %6.1f ps" [$inst getName]/clk [clock_arrival [$inst getName]/clk]]
    }
}

# ----------------------------------------------------------------------------
# Delay ahead of early gates, the shallowest first
# ----------------------------------------------------------------------------

# Sink means are read once. A gate's own delay and that of the gates above
# it count against its early arrival, and the delay of one buffer is taken
# from the first gate that gets one.
set inserted 0
set serial 0
set step 0.0
set added [dict create]
set plan {}
foreach item [lsort -integer -index 0 [lsort -dictionary -index 1 $gates]] {
    lassign $item depth name gate ancestors
    set clock [clock_of $name/CLK]
    if {![dict exists $targets $clock]} continue
    set sinks [gate_sinks $gate]
    set mean [sink_mean $sinks]
    if {$mean ne ""} { lappend plan [list $depth $name $gate $ancestors $clock [llength $sinks] $mean] }
}
foreach item $plan {
    lassign $item depth name gate ancestors clock sink_count mean
    set inherited 0.0
    foreach ancestor $ancestors {
        if {[dict exists $added $ancestor]} { set inherited [expr {$inherited + [dict get $added $ancestor]}] }
    }
    set early [expr {[dict get $targets $clock] - $mean - $inherited}]
    if {$early < $balance_slack} continue

    set box [$gate getBBox]
    set location [list [micron [$box xMin]] [micron [$box yMin]]]
    set wanted 1
    set count 0
    if {$step == 0.0} { set before [clock_arrival $name/CLK] }
    while {$count < $wanted} {
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $name/CLK] -location $location \
            -buffer_name clock_balance_$serial -net_name clock_balance_net_$serial
        incr serial
        incr count
        if {$step == 0.0} {
            estimate_parasitics -placement
            set step [expr {[clock_arrival $name/CLK] - $before}]
            if {$step <= 1.0} { error "a balance buffer adds $step ps" }
        }
        set wanted [expr {min($balance_limit, max(1, round($early / $step)))}]
    }
    dict set added $name [expr {$count * $step}]
    incr inserted $count
    puts [format "%-58s depth %d, %4d sinks, %5.1f ps early, %2d buffers" $name $depth $sink_count $early $count]
}
estimate_parasitics -placement
puts [format "clock balance buffers: %d of %.1f ps" $inserted $step]
