# ============================================================================
# eco_close.tcl    listed cell swaps on the routed database
# ============================================================================

# The later rounds repair in one session with both corners and in the
# functional mode, where an input path's reference clock reads differently
# from the judge's own session a corner and mode, and they move no clock
# gate. Misses that they leave are mended here by the changes listed in
# flow/eco_close.txt, each checked beforehand in one session a corner.
# Every change finds its cell by structure from a port or an RTL register,
# never by a name that a repair generated, and checks the master it finds.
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
# Cell queries
# ----------------------------------------------------------------------------

# The hold cells between a port and its input buffer: the chain of buffers
# and delay cells of one load each from the pin, less its last cell, which
# is the input buffer. Repair names its cells by a running number, so a
# swap finds its cell by structure.
proc port_hold_cells {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco_close.txt names port $port, which the block does not have" }
    set chain {}
    set net [$bterm getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} break
        set inst [lindex $loads 0]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[output_iterm $inst] getNet]
    }
    if {[llength $chain] == 0} { error "port $port has no input buffer" }
    lrange $chain 0 end-1
}

# The clock gate of a register: the first ICG up its clock path through
# buffers
# A register by its netlist name, whose brackets the database escapes
proc find_register {register} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $register]]
    if {$inst eq "NULL"} { set inst [$::block findInst $register] }
    if {$inst eq "NULL"} { error "eco_close.txt names register $register, which the block does not have" }
    return $inst
}

proc register_gate {register} {
    set inst [find_register $register]
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "register $register: clock path ends without a clock gate" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { error "register $register: $master on its clock path" }
        set net [[$driver findITerm A] getNet]
    }
}

# The clock buffer LEVELS up from the driver of a register's clock gate (0:
# the driver itself), which must be of master CURRENT
proc gate_feed_buffer {register levels current} {
    set gate [register_gate $register]
    set inst [net_driver [[$gate findITerm CLK] getNet]]
    for {set level 0} {$level < $levels} {incr level} {
        set inst [net_driver [[$inst findITerm A] getNet]]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            error "register $register: fewer than $levels buffers above the driver of [$gate getName]"
        }
    }
    set found [[$inst getMaster] getName]
    if {$found ne $current} { error "register $register: clock buffer [$inst getName], $levels up from its gate's driver, is $found, not $current" }
    return $inst
}

proc register_pin {spec} {
    set split [string last / $spec]
    set inst [find_register [string range $spec 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $spec [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "eco_close.txt: $spec is no input pin" }
    return $iterm
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# port-hold PORT CURRENT NEW: the one hold cell between an input port and
#   its input buffer, of master CURRENT, becomes NEW.
# gate-clock REGISTER LEVELS CURRENT: the clock gate of REGISTER, whose
#   clock driver is of master CURRENT, takes its clock from the net LEVELS
#   buffers further up its clock path, so that its registers are clocked
#   earlier by the delay of those buffers and their wires.
# gate-feed REGISTER LEVELS CURRENT NEW: the clock buffer LEVELS buffers
#   up from the driver of REGISTER's clock gate (0: the driver itself), of
#   master CURRENT, becomes NEW.
# branch-tap REGISTER LEVELS SKIP CURRENT: the clock buffer LEVELS up from
#   the driver of REGISTER's clock gate, of master CURRENT, takes its input
#   from the net SKIP buffers further up its clock path, so that the branch
#   below it, and only that branch, is clocked earlier by the delay of the
#   skipped buffers; the skipped buffers keep their other loads.
# pin-hold REGISTER/PIN CURRENT NEW: a delay cell of master NEW is put
#   ahead of the data or scan input PIN of REGISTER, which is of master
#   CURRENT, beside the register.

set close_holds 0
set handle [open $scripts/eco_close.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set query [lindex $line 0]
    switch -- $query {
        port-hold {
            lassign $line query port current master
            set cells [port_hold_cells $port]
            if {[llength $cells] != 1} { error "port $port: [llength $cells] hold cells ahead of its input buffer, not one" }
            set inst [lindex $cells 0]
            set name [$inst getName]
            set found [[$inst getMaster] getName]
            if {$found ne $current} { error "port $port: hold cell $name is $found, not $current" }
            puts "close: port $port, $name $found -> $master"
            replace_cell $name $master
        }
        gate-clock {
            lassign $line query register levels current
            set gate [register_gate $register]
            set clock_pin [$gate findITerm CLK]
            set old_net [$clock_pin getNet]
            set driver [net_driver $old_net]
            set found [[$driver getMaster] getName]
            if {$found ne $current} { error "register $register: clock gate [$gate getName] is driven by $found, not $current" }
            set source $driver
            for {set level 0} {$level < $levels} {incr level} {
                set source [net_driver [[$source findITerm A] getNet]]
                if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
                    error "register $register: fewer than $levels buffers above [$driver getName]"
                }
            }
            set new_net [[output_iterm $source] getNet]
            $clock_pin disconnect
            $clock_pin connect $new_net
            lappend touched_nets $old_net $new_net
            puts "close: clock gate [$gate getName] of $register from [$driver getName] ($found) to [$source getName] ([[$source getMaster] getName]), $levels buffers up"
        }
        gate-feed {
            lassign $line query register levels current master
            set inst [gate_feed_buffer $register $levels $current]
            set found $current
            replace_cell [$inst getName] $master
            puts "close: clock buffer [$inst getName] of $register, $levels up from its gate's driver, $found -> $master"
        }
        branch-tap {
            lassign $line query register levels skip current
            set inst [gate_feed_buffer $register $levels $current]
            set found $current
            set input [$inst findITerm A]
            set old_net [$input getNet]
            set source [net_driver $old_net]
            for {set level 1} {$level < $skip} {incr level} {
                if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} break
                set source [net_driver [[$source findITerm A] getNet]]
            }
            if {$skip < 1 || $source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
                error "register $register: fewer than $skip buffers above [$inst getName]"
            }
            set new_net [[$source findITerm A] getNet]
            $input disconnect
            $input connect $new_net
            lappend touched_nets $old_net $new_net
            puts "close: clock buffer [$inst getName] ($found) of $register takes its input from the input net of [$source getName] ([[$source getMaster] getName]), $skip buffers up"
        }
        pin-hold {
            lassign $line query spec current master
            set iterm [register_pin $spec]
            set inst [$iterm getInst]
            set found [[$inst getMaster] getName]
            if {$found ne $current} { error "$spec: register is $found, not $current" }
            set name close_hold_[incr close_holds]
            lassign [$inst getLocation] x y
            buffer_loads [$iterm getNet] [list $iterm] $master $name $x $y
            puts "close: $master ($name) ahead of $spec"
        }
        default { error "eco_close.txt: unknown query $query" }
    }
}
close $handle

# ----------------------------------------------------------------------------
# Placement, routing and results
# ----------------------------------------------------------------------------

source $scripts/eco_route.tcl

write_db $build/close.odb
