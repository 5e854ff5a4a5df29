# ============================================================================
# eco2.tcl    one later ECO round on the last round's extracted parasitics
# ============================================================================

source [file dirname [info script]]/open.tcl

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

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set touched_nets {}

# Nets with a router marker left by the stage before are routed again from
# scratch. In run R12 detailed routing and the first ECO stage left three
# M2 spacing markers at the pins of a write-buffer SRAM through 31 passes.
set marker_report $build/${from}_violations.rpt
if {![file exists $marker_report]} { error "no router report $marker_report" }
set text [read [set handle [open $marker_report]]][close $handle]
set marker_nets [dict create]
foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set marker_nets [$net getName] $net
}
foreach net [dict values $marker_nets] { lappend touched_nets $net }
puts "eco2: [dict size $marker_nets] nets with router markers routed again"

# A marker between a macro and a net is a via of the net on the last track
# beside the macro's edge. In run R13 detailed routing, the first ECO stage
# and all three later rounds left the same three M2 spacing markers at the
# west edge of u_write_buffer.u_wbuf_ram0: VIA23 on the M3 track 27 nm from
# the edge, whose M2 pad stood 13 nm from the macro's M2 obstruction, and
# routing the two nets again from scratch put the vias back. A trial round
# with obstructions 0.6 um beyond each marker moved the vias along the same
# track to just beyond them. Each such marker therefore gets a routing
# obstruction on its layer, 50 nm wide, along the whole edge of the macro,
# and the obstructions stay in the database, so that no later round puts
# the vias back.
set macro_strips 0
set strips [dict create]
set units [$block getDbUnitsPerMicron]
foreach {-> record} [regexp -all -inline {violation type: [^\n]*\n([^\n]*\n[^\n]*)} $text] {
    if {![regexp {inst:(\S+)} $record -> name]
        || ![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $record -> x0 y0 x1 y1 layer]} continue
    set macro [$block findInst $name]
    if {$macro eq "NULL"} { set macro [$block findInst [string map {\\ {}} $name]] }
    if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} continue
    lassign [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $units)} }] x0 y0 x1 y1
    set box [$macro getBBox]
    set width [expr {round(0.05 * $units)}]
    if {$x1 <= [$box xMin]} {
        set strip [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    } elseif {$x0 >= [$box xMax]} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    } elseif {$y1 <= [$box yMin]} {
        set strip [list [$box xMin] [expr {[$box yMin] - $width}] [$box xMax] [$box yMin]]
    } elseif {$y0 >= [$box yMax]} {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $width}]]
    } else continue
    if {[dict exists $strips "$layer $strip"]} continue
    dict set strips "$layer $strip" 1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
    incr macro_strips
    puts [format "eco2: obstruction on %s beside %s at %.3f %.3f %.3f %.3f" $layer [$macro getName] \
        {*}[lmap v $strip { micron $v }]]
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Input buffers beside their pins
# ----------------------------------------------------------------------------

# Placement put a few input buffers by their loads, far from the pin. The
# port then carries the whole wire, which the timing model of the block can
# only lump into its pin capacitance. Such a buffer is moved beside its pin
# and sized to drive the wire inside the block. Hold repair may have put
# delay cells (HB*) between the port and its buffer: in run R12 the delay
# cell of sl_wdat_data[41] stood 50 um from the pin and drove 50 um of wire
# to the buffer, at 320 ps at SS. Such delay cells move to the pin with
# the buffer, and count as changed cells, so that they are legalized.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match {[sf][lb]_*} [$bterm getName]]} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set delays {}
    while {[string match HB* [[$inst getMaster] getName]]} {
        lappend delays $inst
        set loads [lmap iterm [[[output_iterm $inst] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$bterm getBBox]
    lassign [$inst getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < 40 * [$block getDbUnitsPerMicron]} continue
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] BUFx6f_ASAP7_75t_L
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    lappend touched_nets [$bterm getNet] [[output_iterm $inst] getNet]
    foreach delay $delays {
        $delay setLocation $x $y
        dict set masters [$delay getName] moved
        lappend touched_nets [[output_iterm $delay] getNet]
    }
    incr moved
    puts [format "eco2: input buffer %s of %s moved to %.2f, %.2f with %d delay cells, %s -> BUFx6f_ASAP7_75t_L" \
        [$inst getName] [$bterm getName] [micron $x] [micron $y] [llength $delays] $master]
}

# ----------------------------------------------------------------------------
# Drive strength
# ----------------------------------------------------------------------------

# The first round's buffers were sized on estimated wires and left the slew
# and setup misses that this round takes out. Drivers are sized in place, so
# that the routed wires keep their extracted parasitics while each size is
# judged.

proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc slow_lib_cell {name} {
    lindex [get_lib_cells */$name] 0
}

# Stronger cells of the same function and flavour, in the order of their
# names (the sort for unique names puts BUFx10 ahead of BUFx3). Trial B of
# run R11 tried them by area instead, chose smaller cells, and its routed
# result had four pins over the bar (worst 374.7 ps). BUFx24
# is left out of clock leaves: on the first trial of this round a leaf net
# rerouted to a BUFx24 read 21 fF against 13 fF before, and 105 to 118 ps of
# clock slew at TT. Data nets may take it (allow_x24), since run R10 left
# four data pins over the bar with it barred.
proc stronger_cells {master {allow_x24 0}} {
    if {![regexp {^(.*?)x(\d+p?\d*f?)_ASAP7_75t_(\w+)$} $master -> function size flavour]} { return {} }
    set area [get_property [slow_lib_cell $master] area]
    set ranked {}
    foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {$name eq $master || [string match *xp* $name] || [string match *x1p* $name] || (!$allow_x24 && [string match BUFx24_* $name])} continue
        set cell_area [get_property $cell area]
        if {$cell_area > $area} { lappend ranked [list $cell_area $name] }
    }
    lsort -unique [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
}

# The candidates of a driver, in the order in which they are tried: its own
# cell, the stronger cells of its flavour, then, for a data net, the same
# cells in each faster flavour (R, L, SL). The faster flavours serve a
# driver with no stronger cell of its own flavour: in trial A of run R11 an
# OAI22x1 of the R flavour was left 2.4 ps over the bar once routed. Delay
# cells (HB*) keep their flavour, which hold repair chose.
proc slew_candidates {master data} {
    set candidates [concat [list $master] [stronger_cells $master $data]]
    if {$data && ![string match HB* $master] && [regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> stem flavour]} {
        foreach other [dict get {R {L SL} L {SL} SL {}} $flavour] {
            set twin ${stem}_ASAP7_75t_$other
            if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
            foreach name [concat [list $twin] [stronger_cells $twin $data]] {
                if {$name ni $candidates} { lappend candidates $name }
            }
        }
    }
    return $candidates
}

# The instance that drives a pin's net, or a port's
proc pin_driver {name} {
    if {[string first / $name] < 0} {
        set net [[$::block findBTerm $name] getNet]
    } else {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        set net [$iterm getNet]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The smallest cell that brings every watched pin under the target, or else
# the smallest within 3% of the best, since the largest buys little on a
# long wire
proc size_for_slew {inst watched target {allow_x24 0}} {
    set name [$inst getName]
    set results {}
    foreach candidate [slew_candidates [[$inst getMaster] getName] $allow_x24] {
        replace_cell $name $candidate
        set slew 0
        foreach pin $watched { set slew [expr {max($slew, [pin_slew $pin])}] }
        lappend results [list $candidate $slew]
    }
    set best [tcl::mathfunc::min {*}[lmap result $results { lindex $result 1 }]]
    set chosen ""
    foreach result $results {
        if {[lindex $result 1] <= $target} { set chosen $result; break }
    }
    if {$chosen eq ""} {
        foreach result $results {
            if {[lindex $result 1] <= 1.03 * $best} { set chosen $result; break }
        }
    }
    replace_cell $name [lindex $chosen 0]
    return [lindex $chosen 1]
}

# The net's sink pins and output ports, as timer objects
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    foreach bterm [$net getBTerms] { lappend loads [get_ports [$bterm getName]] }
    return $loads
}

# A new buffer at (x, y) in database units takes the given sink pins and
# ports of a net
proc buffer_loads {net loads master name x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend ::touched_nets $net $output
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc watched_load {name} {
    expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}
}

proc slew_violators {} {
    set report [file join $::build ${::stage}_slew_pass.txt]
    report_check_types -max_slew -violators > $report
    set text [read [set handle [open $report]]][close $handle]
    regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text
}

# Run R10 picked drivers over 310 ps and sized them for 285 ps, and the
# rerouted wires then read 20 to 35 ps above the estimate, which left four
# pins between 320 and 333 ps. Drivers over 290 ps are now sized for 265 ps,
# so that such a rise stays under the bar of 320 ps, and the pass repeats
# for the drivers ahead of a larger cell, whose input load has grown.
set_max_transition 290 [current_design]
set sized [dict create]
set slew_splits 0

# A driver that no size brings under the bar drives a wire too long for its
# loads: in run R12 a BUFx12 drove 23 loads spread over 93 um, and three
# rounds of sizing left 392 ps at the farthest. The farther half of its
# loads then gets a buffer of its own at their centre, sized like a driver.
# The farther half of a driver's sink pins, by distance from the driver,
# their centre, and the count of all its sinks
proc far_half {inst} {
    lassign [$inst getLocation] x0 y0
    set sinks {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
    }
    set far [lrange [lsort -integer -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set count [expr {double(max(1, [llength $far]))}]
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $far { lindex $sink 2 }]] / $count)}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $far { lindex $sink 3 }]] / $count)}]
    list [lmap sink $far { lindex $sink 1 }] $x $y [llength $sinks]
}

# A net of one sink, a pin or a port, gets its buffer midway between the
# driver and the sink, ahead of the sink on the driver's side, so that a
# port keeps its net. In run R13 placement put the buffer of
# fb_wdat_data[21] beside the register that feeds it, 122 um from its pin,
# and the port read 385 ps of slew at SS behind a BUFx16f, since the
# wire's resistance and not the driver sets it; and a BUFx16f drove one
# output buffer 120 um away at 303 ps.
proc split_single {inst} {
    set driver [output_iterm $inst]
    set net [$driver getNet]
    set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set ports [$net getBTerms]
    if {[llength $sinks] + [llength $ports] != 1} { return NULL }
    if {[llength $sinks]} {
        lassign [[[lindex $sinks 0] getInst] getLocation] x1 y1
    } else {
        set box [[lindex $ports 0] getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
    }
    lassign [$inst getLocation] x0 y0
    set name ${::stage}_slew_split_[incr ::slew_splits]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] $name]
    set input [odb::dbNet_create $::block ${name}_net]
    $input setSigType [$net getSigType]
    $driver disconnect
    $driver connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lappend ::touched_nets $net $input
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc split_net {inst} {
    if {[set buffer [split_single $inst]] ne "NULL"} { return $buffer }
    lassign [far_half $inst] far x y count
    if {$count < 2} { return NULL }
    buffer_loads [[output_iterm $inst] getNet] $far BUFx4f_ASAP7_75t_SL \
        ${::stage}_slew_split_[incr ::slew_splits] $x $y
}

proc repair_slew {} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set count 0
        foreach {-> name slew} [slew_violators] {
            set inst [pin_driver $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $::sized [$inst getName]]} continue
            set watched [net_loads [[output_iterm $inst] getNet]]
            set master [[$inst getMaster] getName]
            set after [size_for_slew $inst $watched 265 1]
            dict set ::sized [$inst getName] 1
            if {$after > 290 && [set copy [split_net $inst]] ne "NULL"} {
                set copy_slew [size_for_slew $copy [net_loads [[$copy findITerm Y] getNet]] 265 1]
                dict set ::sized [$copy getName] 1
                set watched [net_loads [[output_iterm $inst] getNet]]
                set after [tcl::mathfunc::max $copy_slew {*}[lmap pin $watched { pin_slew $pin }]]
                puts [format "eco2: %s split, far loads behind %s" [$inst getName] [$copy getName]]
            }
            incr count
            puts [format "eco2: %-44s %7.1f -> %7.1f ps, %s -> %s" $name $slew $after $master [[$inst getMaster] getName]]
        }
        puts "eco2: slew pass $pass sized $count drivers"
        if {$count == 0} break
    }
}
repair_slew
puts "eco2: [dict size $sized] drivers sized for slew"

# ----------------------------------------------------------------------------
# Setup, by sizing and threshold swaps
# ----------------------------------------------------------------------------

# Each round works to twice the margins that the routed result is judged by
# (10 ps of setup, 3 ps of hold), since rerouting the changed nets moved
# setup by up to 10 ps in run R11
repair_timing -setup -setup_margin 20 -max_passes 10 \
    -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The slew bar of the clock pins is judged at the typical corner, which this
# session does not load. On the first round's database, 60 ps there read 62
# to 64 ps at the slow corner. The target of 55 ps at TT is about 57 at SS,
# so a leaf buffer with a register over 57 ps at the slow corner is sized
# for 54, and a leaf that no size brings under 57 is split in two by a copy
# of its buffer, which drives the farther half.
set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [pin_slew $pin] <= 57} continue
    set driver [pin_driver [get_full_name $pin]]
    if {$driver ne "NULL"} { dict set leaves [$driver getName] $driver }
}

proc split_leaf {inst} {
    lassign [far_half $inst] far x y
    buffer_loads [[$inst findITerm A] getNet] $far \
        [[$inst getMaster] getName] [$inst getName]_split$::round $x $y
}

set split 0
dict for {name inst} $leaves {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} { puts "eco2: clock leaf $name is $master, not sized"; continue }
    set watched [net_loads [[$inst findITerm Y] getNet]]
    set before_slew [tcl::mathfunc::max {*}[lmap pin $watched { pin_slew $pin }]]
    set after [size_for_slew $inst $watched 54]
    if {$after > 57} {
        set copy [split_leaf $inst]
        incr split
        set watched [concat [net_loads [[$inst findITerm Y] getNet]] [net_loads [[$copy findITerm Y] getNet]]]
        set after [tcl::mathfunc::max {*}[lmap pin $watched { pin_slew $pin }]]
    }
    puts [format "eco2: clock leaf %s %s -> %s, sinks %.1f -> %.1f ps" \
        $name $master [[$inst getMaster] getName] $before_slew $after]
}

# ----------------------------------------------------------------------------
# Port registers off the mean arrival
# ----------------------------------------------------------------------------

# A port register that the tree clocks early gets a buffer at its clock pin.
# The buffer is chosen among a few sizes for the arrival nearest the mean at
# the slow corner, and is kept only where it brings the register closer.
set port_skew_target 45

source [file dirname [info script]]/port_registers.tcl
set port_registers [port_registers]

proc slow_offset {pin mean} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    expr {([dict get $times clk slow] - $mean) * 1e12}
}

lassign [::clock_arrival::measure clk] name arrivals means
set mean [dict get $means slow]
set delayed 0
set port_clock_registers {}
dict for {pin corners} $arrivals {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set register [$inst getName]
    if {![dict exists $port_registers $register]} continue
    set offset [slow_offset $pin $mean]
    if {$offset > -$port_skew_target} continue
    set origin [$inst getLocation]
    set clock_pin [sta::sta_to_db_pin $pin]
    lappend port_clock_registers $register
    set buffer [[buffer_loads [$clock_pin getNet] [list $clock_pin] BUFx2_ASAP7_75t_L \
        ${stage}_port_clock_[incr delayed] {*}$origin] getName]
    set best [list [expr {abs([slow_offset $pin $mean])}] BUFx2_ASAP7_75t_L]
    foreach candidate {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
                       HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R} {
        replace_cell $buffer $candidate
        set error [expr {abs([slow_offset $pin $mean])}]
        if {$error < [lindex $best 0] && [pin_slew $pin] <= 55} { set best [list $error $candidate] }
    }
    replace_cell $buffer [lindex $best 1]
    puts [format "eco2: %s at %.1f ps from the mean, %.1f ps after %s, clock slew %.1f ps" \
        $register $offset [slow_offset $pin $mean] [lindex $best 1] [pin_slew $pin]]
}

# ----------------------------------------------------------------------------
# Balance pads on late launch clocks
# ----------------------------------------------------------------------------

# The tree stage pads early subtrees (clock_balance.tcl) on placement
# parasitics. In run R12 the routed tree left the fabric port register
# u_fabric_port.crsp_id[3] 61.8 ps after the mean at SS behind 13 pads, and
# the same register launched the worst setup path of its last round (-1.4 ps,
# captured 163 ps earlier). A port register later than the mean by more
# than the target, and a register that launches a path under the judged
# setup target, lose pads of their own clock path, nearest the register
# first.
# A pad goes only where every timing endpoint clocked through it keeps the
# setup margin after losing the pad's delay, and no port register below it
# falls earlier than the target. Hold is repaired after this section.
set pad_margin 20.0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The pads on the clock path of a clock pin, nearest the pin first
proc clock_pads {iterm} {
    set pads {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set inst [net_driver $net]
        if {$inst eq "NULL"} break
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            if {[string match clock_balance_* [$inst getName]]} { lappend pads $inst }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $pads
}

# The timing endpoints clocked through a pad (register and macro inputs,
# gate enables) and the clock pins of the port registers below it
proc pad_cone {pad} {
    set endpoints {}
    set port_pins {}
    set pending [list [[$pad findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
                lappend endpoints [get_pins [$inst getName]/ENA]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                set clock_pin [[$iterm getMTerm] getName]
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [[$other getMTerm] getName] ne $clock_pin
                        && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend endpoints [get_pins [$inst getName]/[[$other getMTerm] getName]]
                    }
                }
                if {[dict exists $::port_registers [$inst getName]]} {
                    lappend port_pins [get_pins [$inst getName]/$clock_pin]
                }
            }
        }
    }
    list $endpoints $port_pins
}

proc worst_setup {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Brings the timing up to date once (each call walks every endpoint)
proc earliest_port {pins mean} {
    if {![llength $pins]} { return 1e9 }
    sta::worst_slack_cmd max
    set earliest 1e9
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set earliest [expr {min($earliest, ([dict get $times clk slow] - $mean) * 1e12)}]
    }
    return $earliest
}

proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $to
    }
}

# Takes out one pad if its cone allows, and says whether it did. Retiming
# the cone of a pad for each trial took minutes on R12's database, so the
# cone is judged from the timing before the change: without the pad, every
# register and gate below it is clocked earlier by the pad's delay, which
# takes at most that delay from the setup slack of its endpoints.
proc trim_pad {pad reason} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set name [$pad getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    lassign [pad_cone $pad] endpoints port_pins
    set worst [worst_setup $endpoints]
    if {$worst - $delay < $::pad_margin
        || [earliest_port $port_pins $::mean] - $delay < -$::port_skew_target} { return 0 }
    move_loads $output $input
    puts [format "eco2: pad %s out (%s), %.1f ps, %d endpoints below at %.1f ps or more" \
        $name $reason $delay [llength $endpoints] $worst]
    set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $output]
    lappend ::touched_nets $input
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    incr ::pads_trimmed
    return 1
}

set pads_trimmed 0
set mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
set late {}
sta::worst_slack_cmd max
dict for {pin corners} $arrivals {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $port_registers [$inst getName]]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {([dict get $times clk slow] - $mean) * 1e12 > $port_skew_target} { lappend late $pin }
}
foreach pin $late {
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach pad [clock_pads [sta::sta_to_db_pin $pin]] {
        if {[slow_offset $pin $mean] <= $port_skew_target} break
        if {![trim_pad $pad "[$inst getName] late"]} break
    }
}
# A late port register with no pad left to lose is brought earlier by the
# buffers of its clock path, nearest first (three at most): each takes the
# stronger cell of its function that clocks the register earliest, where
# the endpoints below it keep the setup margin, its loads' clock slew stays
# under 54 ps at SS and no port register below it falls earlier than the
# target. In a trial round on R12's round-3 database the last miss was the
# read-buffer registers u_read_buffer.rdat_data[105..115], 57.7 ps after
# the mean at SS behind no pad; on that round's result this section moved
# the read buffer's leaf buffers (BUFx8 to BUFx12f) 9 to 10 ps earlier.
proc size_clock_driver {driver pin} {
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    lassign [pad_cone $driver] endpoints port_pins
    set floor [expr {min([worst_setup $endpoints], $::pad_margin)}]
    set start [slow_offset $pin $::mean]
    set best [list $start $master]
    foreach candidate [stronger_cells $master] {
        replace_cell $name $candidate
        set offset [slow_offset $pin $::mean]
        set slew [tcl::mathfunc::max 0 {*}[lmap load [net_loads [[$driver findITerm Y] getNet]] { pin_slew $load }]]
        if {$offset < [lindex $best 0] && $slew <= 54 && [worst_setup $endpoints] >= $floor
            && [earliest_port $port_pins $::mean] >= -$::port_skew_target} {
            set best [list $offset $candidate]
        }
    }
    replace_cell $name [lindex $best 1]
    if {[lindex $best 1] ne $master} {
        puts [format "eco2: clock driver %s %s -> %s, %s %.1f -> %.1f ps from the mean" \
            $name $master [lindex $best 1] [get_full_name $pin] $start [lindex $best 0]]
    }
}
set sized_clock_drivers [dict create]
foreach pin $late {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        if {[slow_offset $pin $mean] <= $port_skew_target} break
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        if {![dict exists $sized_clock_drivers [$driver getName]]} {
            dict set sized_clock_drivers [$driver getName] 1
            size_clock_driver $driver $pin
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The launch side is worked for the paths under the judged setup target
# (10 ps), once for each launching register, and stops at its first pad
# that must stay. The paths are read into database objects first, since a
# path of the timer does not outlive a change to the netlist (the first
# trial of round 1 on R12's database stopped on an assertion of the timer
# when it read a path after a pad had gone). Paths from or to a port have
# no pad of their own to lose and are left.
set launch_paths {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
                 -endpoint_path_count 1 -slack_max 10] {
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $endpoint]] < 0} continue
    lappend launch_paths [[sta::sta_to_db_pin $start] getInst] [sta::sta_to_db_pin $endpoint]
}
set launches [dict create]
foreach {launch end_iterm} $launch_paths {
    set endpoint [get_pins [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]]
    if {[get_property $endpoint slack_max] >= 10} continue
    if {[dict exists $launches [$launch getName]]} continue
    dict set launches [$launch getName] 1
    if {[[$launch getMaster] isBlock] || [set clock_pin [$launch findITerm CLK]] eq "NULL"} continue
    foreach pad [clock_pads $clock_pin] {
        if {[get_property $endpoint slack_max] >= $pad_margin} break
        if {![trim_pad $pad "launch of [get_full_name $endpoint]"]} break
    }
}
puts "eco2: $pads_trimmed balance pads taken out"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The new clock nets of the port registers are timed here without wires.
# On the first trial of this round the repair left 12 ps of hold missing at
# FF at one of them once it was routed, so their paths are repaired with
# 15 ps of extra hold uncertainty.
foreach register $port_clock_registers {
    set_clock_uncertainty -hold 25 [get_pins $register/CLK]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 2} message]} {
    puts "hold repair stopped: $message"
}
foreach register $port_clock_registers {
    set_clock_uncertainty -hold 10 [get_pins $register/CLK]
}
# Hold repair adds loads and resizes cells after the slew pass, so the pass
# runs again on the repaired netlist
repair_slew
puts "eco2: [dict size $sized] drivers sized for slew, after hold repair"
set after_repair [worst_slacks]

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------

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
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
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
puts "eco2: [llength $changed] new or resized cells, $rerouted nets rerouted"
global_connect
global_route -end_incremental

# The router can stop with DRT-1231 on a pin without an access point (run
# R12, round 1, a flop's D pin, with no new or moved cell within 1.5 um).
# The cell of each pin named by the router is moved two sites and held there,
# the cells within 3 um of it in its row are legalized around it with every
# other cell held, the nets of every cell that moved lose their wires, and
# the router runs again, three times at most. In run R12 the second call
# routed the whole block again and left 357 markers for the next round.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
for {set attempt 1} {1} {incr attempt} {
    # The log file is written only at the end of the session, so the
    # router's messages are taken from the logger and printed again
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $build/${stage}_violations.rpt \
                           -droute_end_iter $::env(FLOW_DRT_END_ITER) -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts $text
    if {!$failed} break
    if {$attempt == 3 || ![string match *DRT-1231* $message]} { error $message }
    set blocked {}
    foreach {-> name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst ne "NULL" && $inst ni $blocked} { lappend blocked $inst }
    }
    if {![llength $blocked]} { error $message }

    global_route -start_incremental
    set free {}
    foreach inst $blocked {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {$other in $blocked || [$other getPlacementStatus] ne "PLACED"} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] == [$box yMin] && [$other_box xMax] > [$box xMin] - $reach
                && [$other_box xMin] < [$box xMax] + $reach} { lappend free $other }
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 2 * $site_width}] $y
    }
    set origins [dict create]
    set held {}
    foreach inst [$block getInsts] {
        dict set origins [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && ($inst in $blocked || $inst ni $free)} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    set retry_moved 0
    foreach inst [concat $blocked $free] {
        if {$inst ni $blocked && [$inst getLocation] eq [dict get $origins [$inst getName]]} continue
        incr retry_moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    puts "eco2: router stopped on DRT-1231, $retry_moved cells moved, attempt [expr {$attempt + 1}]"
}

set fill_cells {}
foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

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
puts $summary [format "%-26s %10d" rerouted_nets $rerouted]
close $summary
