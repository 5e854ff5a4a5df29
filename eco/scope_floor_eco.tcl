# ============================================================================
# scope_floor_eco.tcl    revision 1.2 cones copied into release 1.1's layout
# ============================================================================

source [file dirname [info script]]/../flow/open.tcl

set start     $::env(ECO_START)
set old_path  $::env(ECO_OLD_NETLIST)
set new_path  $::env(ECO_NEW_NETLIST)
set chain_path $::env(ECO_CHAINS)

read_db $start
set_placement_padding -global -left 1 -right 1
set_layer_ranges
set_routing_layers -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]
interp recursionlimit {} 100000

# ----------------------------------------------------------------------------
# Cell functions from the Liberty views
# ----------------------------------------------------------------------------

# Each logic master becomes a proc of its inputs over words of pattern bits
set width 2048
set mask  [expr {(1 << $width) - 1}]
namespace eval gate {}

proc cell_function {master} {
    if {[info procs ::gate::$master] ne ""} { return 1 }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} { return 0 }
    set function ""
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port function] ne ""} { set function [$port function] }
    }
    $iterator finish
    if {$function eq ""} { return 0 }
    set pins [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
    set operators [string map {* & + | ! ~} $function]
    set body [regsub -all {([A-Za-z_]\w*)} $operators {$\1}]
    proc ::gate::$master [concat mask $pins] "expr {($body) & \$mask}"

    # The same function in Verilog, a placeholder for each input
    set ::verilog($master) [list $pins [regsub -all {([A-Za-z_]\w*)} $operators {@\1@}]]
    return 1
}

proc output_pin {master pin} {
    set mterm [[$::db findMaster $master] findMTerm $pin]
    expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The names of the database: an escaped Verilog name keeps its brackets
# escaped, as read_verilog stored them
proc db_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $text 1 end]]
    }
    return $text
}

proc register_key {name} {
    regsub {\$_\w+_$} $name {}
}

# Cells, pins, drivers and loads of a flat Yosys netlist, in arrays named
# after the netlist (old, new)
proc read_netlist {tag path} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver ${tag}_loads loads ${tag}_ports ports
    set ports [dict create]
    set handle [open $path]
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" $direction }
            }
        } elseif {[regexp {^  (\w+) (\\\S+ |\S+) +\($} $line -> type name]} {
            set cell [db_name $name]
            set master($cell) $type
            set pins($cell) {}
        } elseif {$cell ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin value]} {
            if {[regexp {^\{(.*)\}$} $value -> bits]} {
                set bits [split [regsub -all {\s*,\s*} [string trim $bits] "\n"] "\n"]
                set index [llength $bits]
                foreach bit $bits {
                    lappend pins($cell) "$pin\[[incr index -1]\]" [db_name $bit]
                }
            } else {
                lappend pins($cell) $pin [db_name $value]
            }
        } elseif {$line eq "  );"} {
            set cell ""
        }
    }
    close $handle
    foreach cell [array names master] {
        foreach {pin net} $pins($cell) {
            if {[output_pin $master($cell) [regsub {\[\d+\]$} $pin {}]]} {
                set driver($net) [list $cell $pin]
            } else {
                lappend loads($net) [list $cell $pin]
            }
        }
    }
    puts "eco: $path, [array size master] cells"
}

read_netlist old $old_path
read_netlist new $new_path

# ----------------------------------------------------------------------------
# Clock gates, known by the registers they clock
# ----------------------------------------------------------------------------

# Synthesis numbers its clock gates afresh, so a gate is known by what it
# clocks: registers and macros by name, gates below it by their own sinks
proc gate_identity {tag cell} {
    upvar #0 ${tag}_pins pins ${tag}_loads loads ${tag}_master master
    set sinks {}
    foreach load $loads([dict get $pins($cell) GCLK]) {
        set sink [lindex $load 0]
        if {[function_name $master($sink)] eq "ICG"} {
            lappend sinks [gate_identity $tag $sink]
        } else {
            lappend sinks [register_key $sink]
        }
    }
    return "gate [lsort $sinks]"
}


# ----------------------------------------------------------------------------
# Cut points, structures and random patterns
# ----------------------------------------------------------------------------

# Registers, ports, macro outputs and gated clocks are cut points, named
# alike in both netlists. Every net gets a number for its structure (the
# function's name without size and flavour, over its inputs' numbers, like
# pins sorted), so that logic that synthesis left alone is matched
# exactly, and a word of 4096 random patterns, which proposes matches for
# logic that ABC mapped afresh. A match by word alone is proved later, on
# the planned netlist, by Yosys.
set next_number 0
proc number {text} {
    if {![info exists ::numbers($text)]} { set ::numbers($text) [incr ::next_number] }
    return $::numbers($text)
}

proc random_word {key} {
    if {![info exists ::words($key)]} {
        expr {srand([number $key])}
        set word 0
        for {set bits 0} {$bits < $::width} {incr bits 30} {
            set word [expr {($word << 30) | int(rand() * (1 << 30))}]
        }
        set ::words($key) [expr {$word & $::mask}]
    }
    return $::words($key)
}

proc function_name {master} {
    if {[regexp {^([A-Z0-9]+?)x\d+p?\d*f?_ASAP7_75t_[A-Z]+$} $master -> function]} { return $function }
    return $master
}

proc structure {function inputs} {
    set groups [dict create]
    foreach {pin value} $inputs { dict lappend groups [string index $pin 0] $value }
    set parts [lmap group [dict values $groups] { join [lsort -integer $group] , }]
    number "$function\([join [lsort $parts] |]\)"
}

# The cut point that drives a net, or "" for a logic gate
proc cut_point {tag net} {
    upvar #0 ${tag}_master master ${tag}_driver driver ${tag}_ports ports
    if {![info exists driver($net)]} {
        return [expr {[dict exists $ports $net] ? "port $net" : "open $net"}]
    }
    lassign $driver($net) cell out
    set function [function_name $master($cell)]
    if {$function eq "TIEHI"} { return "constant 1" }
    if {$function eq "TIELO"} { return "constant 0" }
    if {[string match DFF* $function]} { return "register [register_key $cell]" }
    if {$function eq "ICG"} { return [gate_identity $tag $cell] }
    if {![cell_function $master($cell)]} { return "macro $cell/$out" }
    return ""
}

proc cut_word {key mask} {
    if {$key eq "constant 1"} { return $mask }
    if {$key eq "constant 0"} { return 0 }
    return [random_word $key]
}

# Word and structure number of a net, inputs first, without recursion
proc evaluate {tag start} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver ${tag}_word word ${tag}_shape shape
    set stack [list $start]
    while {[llength $stack]} {
        set net [lindex $stack end]
        if {[info exists word($net)]} { set stack [lrange $stack 0 end-1]; continue }
        set key [cut_point $tag $net]
        if {$key ne ""} {
            set word($net) [cut_word $key $::mask]
            set shape($net) [number $key]
            set stack [lrange $stack 0 end-1]
            continue
        }
        lassign $driver($net) cell out
        set waiting {}
        set values {}
        set shapes {}
        foreach {pin input} $pins($cell) {
            if {$pin eq $out} continue
            if {![info exists word($input)]} { lappend waiting $input; continue }
            dict set values $pin $word($input)
            lappend shapes $pin $shape($input)
        }
        if {[llength $waiting]} { lappend stack {*}$waiting; continue }
        set word($net) [::gate::$master($cell) $::mask {*}[lmap pin [lsort [dict keys $values]] { dict get $values $pin }]]
        set function [function_name $master($cell)]
        set shape($net) [expr {$function in {BUF HB} ? [dict get $shapes A] : [structure $function $shapes]}]
        set stack [lrange $stack 0 end-1]
    }
    list $word($start) $shape($start)
}

# ----------------------------------------------------------------------------
# Endpoints: registers, clock-gate enables, macro inputs and outputs
# ----------------------------------------------------------------------------

proc endpoints {tag} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_ports ports ${tag}_driver driver
    set ends [dict create]
    foreach cell [array names master] {
        set function [function_name $master($cell)]
        if {[string match DFF* $function]} {
            foreach {pin net} $pins($cell) {
                if {$pin ni {QN CLK}} { dict set ends "register [register_key $cell] $pin" $net }
            }
        } elseif {$function eq "ICG"} {
            dict set ends "[gate_identity $tag $cell] ENA" [dict get $pins($cell) ENA]
        } elseif {$function ni {TIEHI TIELO} && ![cell_function $master($cell)]} {
            foreach {pin net} $pins($cell) {
                if {[output_pin $master($cell) [regsub {\[\d+\]$} $pin {}]]} continue
                if {[info exists driver($net)] && [function_name $master([lindex $driver($net) 0])] eq "ICG"} continue
                dict set ends "macro $cell/$pin" $net
            }
        }
    }
    dict for {port direction} $ports {
        if {$direction eq "output"} { dict set ends "port $port" $port }
    }
    return $ends
}

set old_ends [endpoints old]
set new_ends [endpoints new]

foreach net [concat [array names old_driver] [dict keys $old_ports]] {
    lassign [evaluate old $net] word shape
    lappend by_shape($shape) $net
    lappend by_word($word) $net
}

# ----------------------------------------------------------------------------
# Equivalence by SAT sweeping
# ----------------------------------------------------------------------------

# Both sides' cones of some endpoints go into one combinational miter: cut
# points are inputs, named by number and shared, and each endpoint is an
# output that is the XOR of its two sides. Yosys turns it into logic and
# ABC sweeps it (fraig), which leaves an endpoint's output at constant 0
# exactly when its two sides are proved equal.
proc cone_lines {tag prefix ends inputs_name} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver
    upvar $inputs_name inputs
    set wires [dict create]
    set lines {}
    set stack [dict values $ends]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $wires $net]} continue
        set key [cut_point $tag $net]
        if {$key eq "constant 0" || $key eq "constant 1"} {
            dict set wires $net "1'b[string index $key end]"
            continue
        }
        set name ${prefix}_[dict size $wires]
        dict set wires $net $name
        if {$key ne ""} {
            dict set inputs cut_[number $key] 1
            lappend lines "  assign $name = cut_[number $key];"
            continue
        }
        lassign $driver($net) cell out
        lappend lines [list $net $cell $out]
        foreach {pin input} $pins($cell) {
            if {$pin ne $out} { lappend stack $input }
        }
    }
    set text {}
    foreach name [dict values $wires] {
        if {![string match "1'b*" $name]} { lappend text "  wire $name;" }
    }
    foreach line $lines {
        if {[llength $line] != 3} { lappend text $line; continue }
        lassign $line net cell out
        lassign $::verilog($master($cell)) function_pins body
        set map {}
        foreach pin $function_pins { lappend map "@$pin@" [dict get $wires [dict get $pins($cell) $pin]] }
        lappend text "  assign [dict get $wires $net] = [string map $map $body];"
    }
    list $text [dict map {end net} $ends { dict get $wires $net }]
}

# The endpoints whose two sides are not proved equal (or, where a third
# element asks for it, inverse)
proc unproved {gold gate ends label} {
    set stem $::build/eco_$label
    set inputs [dict create]
    set gold_ends [dict map {end nets} $ends { lindex $nets 0 }]
    set gate_ends [dict map {end nets} $ends { lindex $nets 1 }]
    lassign [cone_lines $gold g $gold_ends inputs] gold_text gold_wires
    lassign [cone_lines $gate n $gate_ends inputs] gate_text gate_wires
    set outputs [lmap end [dict keys $ends] { string cat diff_[number $end] }]

    set handle [open ${stem}_miter.v w]
    puts $handle "// Generated by eco/scope_floor_eco.tcl"
    puts $handle "module miter ([join [concat [dict keys $inputs] $outputs] ,]);"
    foreach input [dict keys $inputs] { puts $handle "  input $input;" }
    foreach output $outputs { puts $handle "  output $output;" }
    puts $handle [join $gold_text \n]
    puts $handle [join $gate_text \n]
    dict for {end nets} $ends {
        set inverted [expr {[llength $nets] > 2 && [lindex $nets 2]}]
        puts $handle "  assign diff_[number $end] = [expr {$inverted ? "~" : ""}]([dict get $gold_wires $end] ^ [dict get $gate_wires $end]);"
    }
    puts $handle "endmodule"
    close $handle

    exec bash -c "ulimit -v 6000000 && yosys -q -l ${stem}_yosys.log -p 'read_verilog ${stem}_miter.v; hierarchy -top miter; proc; opt_clean; techmap; opt_clean; write_blif ${stem}_miter.blif'"
    exec bash -c "ulimit -v 6000000 && yosys-abc -c 'read_blif ${stem}_miter.blif; strash; fraig -C 100000; write_blif ${stem}_swept.blif' > ${stem}_abc.log 2>&1"

    # ABC writes an output at constant 0 as its name alone, then " 0"
    set text [read [set handle [open ${stem}_swept.blif]]][close $handle]
    set zero [dict create]
    foreach {-> name} [regexp -all -line -inline {^\.names (diff_\d+)\n 0$} $text] { dict set zero $name 1 }
    set failed {}
    dict for {end nets} $ends {
        if {![dict exists $zero diff_[number $end]]} { lappend failed $end }
    }
    return $failed
}

# ----------------------------------------------------------------------------
# Changed and new endpoints
# ----------------------------------------------------------------------------

# An endpoint whose nets have one structure is unchanged, one whose words
# differ has changed, and Yosys judges the rest
set changed [dict create]
set judged [dict create]
dict for {end net} $new_ends {
    if {![dict exists $old_ends $end]} {
        if {![string match "register * D" $end]} { error "eco: $end is new, and only new registers can be added" }
        dict set changed $end new
        continue
    }
    set old [dict get $old_ends $end]
    lassign [evaluate new $net] word_now shape_now
    lassign [evaluate old $old] word_then shape_then
    if {$shape_now == $shape_then} continue
    if {$word_now != $word_then} {
        dict set changed $end changed
    } else {
        dict set judged $end [list $old $net]
    }
}
dict for {end net} $old_ends {
    if {![dict exists $new_ends $end]} { error "eco: $end is gone from the new netlist" }
}
puts "eco: [dict size $changed] endpoints differ by simulation, [dict size $judged] left to SAT sweeping"
foreach end [unproved old new $judged compare] { dict set changed $end changed }

set report [open $build/eco_cones.txt w]
puts $report "# endpoints of revision 1.2 against release 1.1: kind, endpoint"
puts $report "# Generated by eco/scope_floor_eco.tcl"
dict for {end kind} $changed { puts $report "$kind $end" }
close $report
puts "eco: [dict size $changed] endpoints changed or new"
dict for {end kind} $changed {
    if {![regexp {^(register .* (D|SETN|RESETN)|gate .* ENA)$} $end]} { error "eco: $end $kind, which a cone copy cannot follow" }
}

# Registers and clock gates by key in both netlists
foreach tag {old new} {
    foreach cell [array names ${tag}_master] {
        set function [function_name [set ${tag}_master($cell)]]
        if {[string match DFF* $function]} { set ${tag}_register([register_key $cell]) $cell }
        if {$function eq "ICG"} { set ${tag}_gate([gate_identity $tag $cell]) $cell }
    }
}

# A register keeps its clock: the same port, or a gate of the same sinks
foreach register [array names new_register] {
    if {![info exists old_register($register)]} continue
    set old_clock [dict get $old_pins($old_register($register)) CLK]
    set new_clock [dict get $new_pins($new_register($register)) CLK]
    if {[cut_point old $old_clock] ne [cut_point new $new_clock]} { error "eco: register $register moved to another clock" }
}

# ----------------------------------------------------------------------------
# Plan: the new cones over the start database's nets
# ----------------------------------------------------------------------------

# The plan is a third netlist (eco): the old one with the copied gates and
# the new flops, so that Yosys can prove it against the new netlist before
# the database is touched. A net of the new cones is taken from the start
# database where an old net of the same structure, or else of the same
# word, is driven there; a cut point is taken as it stands; anything else is
# a copy of its gate. Constants come from tie cells of their own.
proc usable_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

proc fresh_net {} {
    set name rev12_net_[incr ::fresh_count]
    dict set ::fresh $name 1
    return $name
}

proc add_cell {master pins} {
    cell_function $master
    set cell rev12_cell_[incr ::cell_count]
    set ::eco_master($cell) $master
    set ::eco_pins($cell) $pins
    foreach {pin net} $pins {
        if {[output_pin $master $pin]} { set ::eco_driver($net) [list $cell $pin] }
    }
    lappend ::added $cell
    return $cell
}

proc start_plan {} {
    foreach part {master pins driver loads word shape} {
        array unset ::eco_$part
        array set ::eco_$part [array get ::old_$part]
    }
    set ::eco_ports $::old_ports
    array unset ::resolved
    set ::fresh [dict create]
    set ::word_pairs [dict create]
    array unset ::inverted_of
    set ::added {}
    set ::fresh_count 0
    set ::cell_count 0
}

# The first candidate driven in the database, less those that a proof has
# already turned down for this net
proc taken_net {candidates {net ""}} {
    foreach name $candidates {
        if {[info exists ::refused($net,$name)]} continue
        if {[usable_net $name]} { return $name }
    }
    return ""
}

# A word proposes matches only when it holds at least 16 ones and 16
# zeros and few old nets share it: a near-constant word (a wide compare,
# say) is shared by hundreds of nets and tells them apart from nothing
proc telling {word} {
    if {![info exists ::by_word($word)] || [llength $::by_word($word)] > 8} { return 0 }
    set ones 0
    for {set rest $word} {$rest && $ones < 16} {set rest [expr {$rest & ($rest - 1)}]} { incr ones }
    set zeros 0
    for {set rest [expr {~$word & $::mask}]} {$rest && $zeros < 16} {set rest [expr {$rest & ($rest - 1)}]} { incr zeros }
    expr {$ones >= 16 && $zeros >= 16}
}

proc resolve {net} {
    if {[info exists ::resolved($net)]} { return $::resolved($net) }
    set key [cut_point new $net]
    lassign [evaluate new $net] word shape
    if {[string match "port *" $key]} {
        set found [string range $key 5 end]
    } elseif {$key eq "constant 0" || $key eq "constant 1"} {
        set level [expr {$key eq "constant 1" ? "HI" : "LO"}]
        set found rev12_tie_[string tolower $level]
        if {![info exists ::eco_driver($found)]} {
            dict set ::fresh $found 1
            add_cell TIE${level}x1_ASAP7_75t_[lindex $::vt_flavours 0] [list [string index $level 0] $found]
        }
    } elseif {[string match "register *" $key]} {
        set register [string range $key 9 end]
        if {[info exists ::old_register($register)]} {
            set found [dict get $::old_pins($::old_register($register)) QN]
        } else {
            set found [dict get $::eco_pins($::new_register($register)) QN]
        }
    } elseif {[string match "macro *" $key]} {
        regexp {^macro (.*)/([^/]+)$} $key -> cell pin
        set found [dict get $::old_pins($cell) $pin]
    } elseif {$key ne ""} {
        error "eco: the new cones read $key as data"
    } else {
        lassign $::new_driver($net) cell out
        set function [function_name $::new_master($cell)]
        set inverse [expr {~$word & $::mask}]
        set found ""
        if {$function in {BUF HB}} {
            set found [resolve [dict get $::new_pins($cell) A]]
        }
        if {$found eq "" && [info exists ::by_shape($shape)]} {
            set found [taken_net $::by_shape($shape)]
        }
        if {$found eq "" && ![info exists ::exact_only($net)] && [telling $word]} {
            set found [taken_net $::by_word($word) $net]
            if {$found ne ""} { dict set ::word_pairs $net [list $found 0] }
        }
        if {$found eq "" && ![info exists ::exact_only($net)] && $function ne "INV" && [telling $inverse]} {
            set source [taken_net $::by_word($inverse) $net]
            if {$source ne ""} {
                dict set ::word_pairs $net [list $source 1]
                set found [fresh_net]
                add_cell INVx1_ASAP7_75t_R [list A $source Y $found]
            }
        }
        if {$found eq ""} {
            set pins {}
            foreach {pin input} $::new_pins($cell) {
                lappend pins $pin [expr {$pin eq $out ? "" : [resolve $input]}]
            }
            set found [fresh_net]
            add_cell $::new_master($cell) [lreplace $pins [expr {[lsearch -exact $pins $out] + 1}] [expr {[lsearch -exact $pins $out] + 1}] $found]
        }
    }
    set ::resolved($net) $found
    return $found
}

# A changed endpoint whose new function is its old one ANDed or ORed with
# one net of the new cone (a hold, a qualifier) keeps its old cone and gets
# one gate, which spares a copy of a whole restructured cone (a select
# across the tracker entries, say). The net is looked for within four gates
# of the endpoint, by word, and the plan's proof has the last word.
proc inverted_net {net} {
    if {![info exists ::inverted_of($net)]} {
        set ::inverted_of($net) [fresh_net]
        add_cell INVx1_ASAP7_75t_R [list A $net Y $::inverted_of($net)]
    }
    return $::inverted_of($net)
}

proc rectify {end} {
    set old [dict get $::old_ends $end]
    if {![usable_net $old]} { return "" }
    set base   [lindex [evaluate old $old] 0]
    set target [lindex [evaluate new [dict get $::new_ends $end]] 0]
    set seen [dict create]
    set level [list [dict get $::new_ends $end]]
    for {set depth 0} {$depth < 4 && [llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            if {$depth > 0} {
                set word [lindex [evaluate new $net] 0]
                set inverse [expr {~$word & $::mask}]
                foreach {function inverted value} [list AND 0 $word AND 1 $inverse OR 0 $word OR 1 $inverse] {
                    set result [expr {$function eq "AND" ? $base & $value : $base | $value}]
                    if {$result != $target} continue
                    set input [resolve $net]
                    if {$inverted} { set input [inverted_net $input] }
                    set output [fresh_net]
                    add_cell ${function}2x2_ASAP7_75t_R [list A $old B $input Y $output]
                    return $output
                }
            }
            if {[cut_point new $net] ne ""} continue
            lassign $::new_driver($net) cell out
            foreach {pin input} $::new_pins($cell) {
                if {$pin ne $out} { lappend next $input }
            }
        }
        set level $next
    }
    return ""
}

# The cell and pin of the plan that an endpoint names
proc plan_pin {end} {
    if {[regexp {^register (\S+) (\w+)$} $end -> register pin]} {
        if {[info exists ::old_register($register)]} { return [list $::old_register($register) $pin] }
        return [list $::new_register($register) $pin]
    }
    if {[regexp {^(gate .*) ENA$} $end -> identity]} { return [list $::old_gate($identity) ENA] }
    error "eco: no pin for $end"
}

proc new_cone_nets {net} {
    set nets {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $nets $net] || [cut_point new $net] ne ""} continue
        dict set nets $net 1
        lassign $::new_driver($net) cell out
        foreach {pin input} $::new_pins($cell) {
            if {$pin ne $out} { lappend stack $input }
        }
    }
    dict keys $nets
}

set new_registers {}
dict for {end kind} $changed {
    if {$kind eq "new" && [regexp {^register (\S+) D$} $end -> register]} { lappend new_registers $register }
}

for {set attempt 1} {1} {incr attempt} {
    start_plan
    foreach register $new_registers {
        set cell $new_register($register)
        set master $new_master($cell)
        set output [fresh_net]
        set eco_master($cell) $master
        set eco_pins($cell) [list QN $output CLK [dict get $new_pins($cell) CLK]]
        set eco_driver($output) [list $cell QN]
    }
    set plan_ends [dict create]
    dict for {end kind} $changed {
        lassign [plan_pin $end] cell pin
        set net ""
        if {$kind eq "changed" && ![info exists whole_cone($end)]} { set net [rectify $end] }
        if {$net eq ""} { set net [resolve [dict get $new_ends $end]] }
        dict set eco_pins($cell) $pin $net
        dict set plan_ends $end [list $net [dict get $new_ends $end]]
    }
    # Each match by word alone is proved on its own first; a net whose match
    # fails is matched by structure or copied in the next plan
    set pairs [dict create]
    dict for {net match} $word_pairs {
        lassign $match old inverted
        dict set pairs "pair $net" [list $old $net $inverted]
    }
    set wrong [unproved old new $pairs pairs]
    puts "eco: plan $attempt, [llength $added] cells, [llength $wrong] of [dict size $pairs] matches by word not proved"
    foreach end $wrong {
        set net [string range $end 5 end]
        set refused($net,[lindex [dict get $word_pairs $net] 0]) 1
    }
    if {[llength $wrong]} {
        if {$attempt == 8} { error "eco: matches by word still fail after $attempt plans" }
        continue
    }

    set wrong [unproved eco new $plan_ends plan]
    puts "eco: plan $attempt, [llength $wrong] endpoints not proved"
    if {![llength $wrong]} break
    if {$attempt == 8} { error "eco: the plan still misses [llength $wrong] endpoints, see $build/eco_plan_miter.v" }

    # Endpoints that still fail take their whole new cone, copied by
    # structure alone
    foreach end $wrong {
        set whole_cone($end) 1
        foreach net [new_cone_nets [dict get $new_ends $end]] { set exact_only($net) 1 }
    }
}

# ----------------------------------------------------------------------------
# Database edits
# ----------------------------------------------------------------------------

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

set start_places [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} { dict set start_places [$inst getName] [$inst getLocation] }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} { global_route -start_incremental }

# A net of the plan in the database: fresh nets are made, register and
# macro outputs are taken from their pins, the rest by name
proc db_net {name} {
    if {[info exists ::db_nets($name)]} { return $::db_nets($name) }
    set net NULL
    if {[dict exists $::fresh $name]} {
        set net [odb::dbNet_create $::block $name]
    } elseif {[dict exists $::old_ports $name]} {
        set net [[$::block findBTerm $name] getNet]
    } elseif {[info exists ::old_driver($name)] && [cut_point old $name] ne ""} {
        lassign $::old_driver($name) cell pin
        set net [[[$::block findInst $cell] findITerm $pin] getNet]
    } else {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} { error "eco: no net $name in the database" }
    set ::db_nets($name) $net
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc connect_pin {inst pin name} {
    set net [db_net $name]
    [$inst findITerm $pin] connect $net
    touch $net
}

set touched [dict create]
set new_insts {}

# Copied gates and tie cells
foreach cell $added {
    set inst [odb::dbInst_create $block [$db findMaster $eco_master($cell)] $cell]
    foreach {pin net} $eco_pins($cell) { connect_pin $inst $pin $net }
    lappend new_insts $inst
}

# New registers, as the kit's scan flop of the chain type
set new_flops {}
foreach register $new_registers {
    set cell $new_register($register)
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $eco_master($cell) -> drive flavour]} {
        error "eco: new register $register is a $eco_master($cell), which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $cell]
    connect_pin $inst D [dict get $eco_pins($cell) D]
    connect_pin $inst QN [dict get $eco_pins($cell) QN]
    lappend new_insts $inst
    lappend new_flops $inst
}

# Changed registers and clock-gate enables take their new cones
set lost {}
dict for {end kind} $changed {
    if {$kind eq "new"} continue
    lassign [plan_pin $end] cell pin
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco: $cell is not in the database" }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    lappend lost $old_net
    touch $old_net
    connect_pin $inst $pin [dict get $eco_pins($cell) $pin]
}
puts "eco: [llength $added] gates and [llength $new_flops] flops added, [expr {[dict size $changed] - [llength $new_flops]}] endpoints rewired"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# Nets are followed by name, since a net or cell once destroyed must not
# be touched again
set removed {}
set destroyed_nets 0
set pending [lmap net $lost { $net getName }]
while {[llength $pending]} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        lappend drivers [[$iterm getInst] getName]
    }
    foreach cell [lsort -unique $drivers] {
        set inst [$block findInst $cell]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend pending [[$input getNet] getName]
                touch [$input getNet]
            }
        }
        lappend removed $cell
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr destroyed_nets
    }
}
puts "eco: [llength $removed] dead cells removed, $destroyed_nets nets with them"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean of the cells on its nets, new cells by
# their last estimate, ten times over; clock and scan-enable nets, which
# the new flops join later, and wide nets are left out
set targets [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $targets [$neighbour getName]]} {
                    lassign [dict get $targets [$neighbour getName]] x y
                } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    lassign [centre $neighbour] x y
                } else continue
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                                   [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $targets [$inst getName]]} { error "eco: no place for [$inst getName], which joins no placed cell" }
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of the new flops
# ----------------------------------------------------------------------------

# A new flop joins the nearest flop on a clk chain that takes the same
# clock in synthesis (not a synchronizer's first stage, not a chain's last
# flop): it takes that flop's leaf clock net and scan-enable net, so that no
# clock-tree cell is added, and follows it in its chain.
set chains [dict create]
set handle [open $chain_path]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { dict lappend chains $chain $name }
}
close $handle
set chain_of [dict create]
dict for {chain names} $chains {
    if {$chain > 6} continue
    foreach name [lrange $names 0 end-1] { dict set chain_of $name $chain }
}

foreach inst $new_flops {
    set clock [dict get $new_pins([$inst getName]) CLK]
    lassign [dict get $targets [$inst getName]] x y
    set best ""
    foreach name [dict keys $chain_of] {
        if {[regexp {_sync[./\\]+stage1} $name] || ![info exists old_master($name)]} continue
        if {[dict get $old_pins($name) CLK] ne $clock} continue
        set other [$block findInst $name]
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no flop on clock $clock in a clk chain for [$inst getName]" }
    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set chain [dict get $chain_of [$best getName]]
    set names [dict get $chains $chain]
    set index [expr {[lsearch -exact $names [$best getName]] + 1}]
    set next [$block findInst [lindex $names $index]]
    set shift_net [[$next findITerm SI] getNet]
    [$inst findITerm SI] connect $shift_net
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    touch $shift_net
    touch [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $names $index [$inst getName]]
    puts [format "eco: %s after %s in chain %d, clock net %s" [$inst getName] [$best getName] $chain \
        [[[$inst findITerm CLK] getNet] getName]]
}

set report [open $build/scan_chains_ordered.txt w]
puts $report "# scan chains of bajada_cm revision 1.2: chain, position from scan_in, instance"
puts $report "# Generated by eco/scope_floor_eco.tcl from $chain_path"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $report "$chain $position $name"
        incr position
    }
}
close $report

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill comes out around each new cell, the new cells go to their targets,
# and the detailed placer moves them alone into free sites
set units [$block getDbUnitsPerMicron]
set reach_x [expr {8 * $units}]
set reach_y [expr {1 * $units}]
set xs [lmap target [dict values $targets] { lindex $target 0 }]
set ys [lmap target [dict values $targets] { lindex $target 1 }]
set left   [expr {[tcl::mathfunc::min {*}$xs] - $reach_x}]
set right  [expr {[tcl::mathfunc::max {*}$xs] + $reach_x}]
set bottom [expr {[tcl::mathfunc::min {*}$ys] - $reach_y}]
set top    [expr {[tcl::mathfunc::max {*}$ys] + $reach_y}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    lassign [centre $inst] x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    dict for {name target} $targets {
        lassign $target tx ty
        if {abs($x - $tx) < $reach_x && abs($y - $ty) < $reach_y} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: $fill_removed fill cells taken out, [llength $new_insts] cells placed"

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} { incr moved }
}

set report [open $build/eco_cells.txt w]
puts $report "# cells of revision 1.2 against release 1.1: added or removed, instance"
puts $report "# Generated by eco/scope_floor_eco.tcl"
foreach inst $new_insts { puts $report "added [$inst getName]" }
foreach name $removed { puts $report "removed $name" }
close $report

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The router stops with DRT-1231 in a window that holds a net's wire on a
# pin but not the pin's access point, across a gcell line. Such nets near
# the change lose their wires too, so that the router draws them again
# from their access points.
set straddling 0
if {$routed} {
    write_db $build/eco_placed.odb
    set handle [open $build/eco_changed_nets.txt w]
    foreach name [dict keys $touched] { puts $handle $name }
    close $handle
    exec env STRADDLE_DB=$build/eco_placed.odb STRADDLE_CHANGED=$build/eco_changed_nets.txt STRADDLE_REACH_UM=10 \
        STRADDLE_OUT=$build/eco_straddle.txt openroad -python -no_init -no_splash -exit \
        [file dirname [info script]]/pin_straddle.py >@ stdout 2>@ stderr
    set handle [open $build/eco_straddle.txt]
    foreach line [split [read $handle] \n] {
        if {[llength $line] < 1} continue
        set name [lindex [split $line] 0]
        if {![dict exists $touched $name]} {
            touch [$block findNet $name]
            incr straddling
        }
    }
    close $handle
    puts "eco: $straddling more nets whose wires cross a gcell line at a pin"
}

set rerouted 0
dict for {name net} $touched {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set changed_nets [dict size $touched]
if {$routed} {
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
}
global_connect
write_db $build/eco.odb

# In trial runs check_placement -verbose stopped on an error inside its own
# report after this session's routing, while the same check on the placed
# database and its fill passed in a session of its own, so its verdict is
# kept in the summary and the database is written first
set placement_check [expr {[catch {check_placement -verbose} message] ? "failed: $message" : "passed"}]
puts "eco: check_placement $placement_check"

set summary [open $build/eco_summary.txt w]
puts $summary [format "%-22s %10d" endpoints_changed [expr {[dict size $changed] - [llength $new_flops]}]]
puts $summary [format "%-22s %10d" cells_added [llength $new_insts]]
puts $summary [format "%-22s %10d" cells_removed [llength $removed]]
puts $summary [format "%-22s %10d" cells_moved $moved]
puts $summary [format "%-22s %10d" changed_nets $changed_nets]
puts $summary [format "%-22s %10d" straddling_nets $straddling]
puts $summary [format "%-22s %10d" nets_unrouted $rerouted]
puts $summary [format "%-22s %10d" nets_removed $destroyed_nets]
puts $summary [format "%-22s %s" placement_check $placement_check]
close $summary

