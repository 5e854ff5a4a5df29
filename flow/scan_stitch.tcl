# ============================================================================
# scan_stitch.tcl    scan chains by clock domain and location
# ============================================================================

# Chains 0 to 6 shift on clk and chain 7 on pclk. Each chain holds the flops
# of one vertical stripe of its domain, down the left half of the stripe and
# back up the right half, so that both ends lie near the north pins.
set scan_domains {clk {0 1 2 3 4 5 6} pclk {7}}
set scan_band 2.16

set block [ord::get_db_block]
set db [ord::get_db]
set primary_vt [lindex $vt_flavours 0]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_vt]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port behind a clock pin, through gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by domain, synchronizer pairs kept together
# ----------------------------------------------------------------------------

# A synchronizer's first stage shifts straight into its second stage, so it
# never ends a chain and its output reaches no other flop.
# Stages are paired by bit, because synthesis names each flop after its own
# cell type (a stage with a constant input loses its reset)
proc sync_key {name} {
    if {![regexp {^(.*u_(?:apb|core)_sync[./\\]+)stage([12])(\\?\[\d+\\?\])?} $name - prefix stage bit]} {
        return {}
    }
    list $prefix$bit $stage
}

set sync_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set key [sync_key [$inst getName]]
    if {$key ne {}} { dict set sync_stages [lindex $key 0] [lindex $key 1] $inst }
}

set units [dict create clk {} pclk {}]
set paired {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flop_count
    set name [$inst getName]
    set key [sync_key $name]
    # Synthesis can merge a stage that carries a constant with an equal
    # register elsewhere, and a first stage left without its second is an
    # ordinary flop
    if {$key ne {} && [lindex $key 1] == 1
        && [dict exists $sync_stages [lindex $key 0] 2]} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $units $domain]} { error "scan flop $name on clock $domain" }
    set members [list $inst]
    if {$key ne {} && [lindex $key 1] == 2} {
        if {![dict exists $sync_stages [lindex $key 0] 1]} { error "no first stage beside $name" }
        set first [dict get $sync_stages [lindex $key 0] 1]
        set members [list $first $inst]
        lappend paired [$first getName]
    }
    lassign [centre $inst] x y
    dict lappend units $domain [list $x $y $members]
}
puts "scan flops: $flop_count, synchronizer pairs: [llength $paired]"

# ----------------------------------------------------------------------------
# Order: stripes of equal flop count, a U-turn inside each
# ----------------------------------------------------------------------------

proc unit_size {unit} { llength [lindex $unit 2] }

proc snake {units descending} {
    set order {}
    set bands [dict create]
    foreach unit $units {
        dict lappend bands [expr {int(floor([lindex $unit 1] / $::scan_band))}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$descending} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

set chains [dict create]
dict for {domain chain_ids} $scan_domains {
    set pool [lsort -real -index 0 [dict get $units $domain]]
    set total 0
    foreach unit $pool { incr total [unit_size $unit] }
    set remaining $total
    set left_chains [llength $chain_ids]
    foreach chain $chain_ids {
        set share [expr {($remaining + $left_chains - 1) / $left_chains}]
        set stripe {}
        set size 0
        while {[llength $pool] && ($size < $share || $left_chains == 1)} {
            set unit [lindex $pool 0]
            set pool [lrange $pool 1 end]
            lappend stripe $unit
            incr size [unit_size $unit]
        }
        incr remaining -$size
        incr left_chains -1

        set half [expr {[llength $stripe] / 2}]
        set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1] [snake [lrange $stripe $half end] 0]]
        set flops {}
        foreach unit $order { lappend flops {*}[lindex $unit 2] }
        dict set chains $chain $flops
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc place_beside_port {inst port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Input: the buffer behind the port if there is one, else a new one
proc scan_input_net {chain} {
    set port "scan_in\[$chain\]"
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
        error "$port already drives [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $::block $::buffer_master scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $::block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_beside_port $buffer $port
    return $buffered
}

# Output: the tie that held the port low goes, and the last flop drives it
proc connect_scan_output {chain net} {
    set port "scan_out\[$chain\]"
    set port_side [port_net $port]
    set driver [driver_of $port_side]
    set buffer NULL
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        set tie_driver [driver_of $input]
        [$buffer findITerm A] disconnect
    } else {
        set tie_driver $driver
    }
    if {$tie_driver ne "NULL"} {
        set tie [$tie_driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "$port is driven by [$tie getName], not by a tie"
        }
        set tie_net [$tie_driver getNet]
        $tie_driver disconnect
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
        odb::dbInst_destroy $tie
    }
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $::block $::buffer_master scan_out_buffer_$chain]
        [$buffer findITerm Y] connect $port_side
        place_beside_port $buffer $port
    }
    [$buffer findITerm A] connect $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set old_inputs {}
set report [open $build/scan_chains.txt w]
puts $report "# scan chains of bajada_cm: chain, position from scan_in, instance"
puts $report "# Generated by flow/scan_stitch.tcl"
dict for {chain flops} $chains {
    set previous [scan_input_net $chain]
    set position 0
    foreach inst $flops {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} { dict set old_inputs [$old getName] $old }
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_qn_[$inst getId]]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain $position [$inst getName]"
        incr position
    }
    connect_scan_output $chain $previous
    puts "scan chain $chain: $position flops"
}
close $report

# Tie cells that held SI low before stitching
set ties_removed 0
dict for {name net} $old_inputs {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr ties_removed
        }
    }
    odb::dbNet_destroy $net
}
puts "SI tie cells removed: $ties_removed"

set stitched 0
dict for {chain flops} $chains { incr stitched [llength $flops] }
if {$stitched != $flop_count} { error "$stitched of $flop_count scan flops stitched" }
