# ----------------------------------------------------------------------------
# check_floorplan.tcl    placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Run in openroad with CHECK_DB set to a placed database. Exits 1 on any miss.

set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fails 0
set checks 0

proc um {value} { expr {double($value) / $::dbu} }

# Follows a net back through repair buffers to the scan_en port. Slew repair
# strings the enable's buffers in chains of over a hundred.
proc reaches_scan_enable {net} {
    for {set depth 0} {$depth < 4096} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        if {[$net getName] eq "scan_en"} { return 1 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc judge {ok what detail} {
    incr ::checks
    if {$ok} {
        puts [format "pass  %-34s %s" $what $detail]
    } else {
        puts [format "FAIL  %-34s %s" $what $detail]
        incr ::fails
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# A one-row-taller die is the selftest's bad input
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "tall_die"} {
    set grown [$block getDieArea]
    $block setDieArea [odb::new_Rect [$grown xMin] [$grown yMin] [$grown xMax] [expr {[$grown yMax] + round(0.27 * $dbu)}]]
}

set core   [$block getCoreArea]
set die    [$block getDieArea]
set die_w  [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_h  [expr {[um [$die yMax]] - [um [$die yMin]]}]
judge [expr {abs($die_w - 142.56) < 0.001 && abs($die_h - 226.80) < 0.001}] "frozen die 142.56 x 226.80 um" \
    [format "%.3f x %.3f um, %.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_h / $core_w}]
judge [expr {$aspect >= 1.55 && $aspect <= 1.65}] "outline aspect 1.6 tall" [format "%.1f x %.1f um, %.3f" $core_w $core_h $aspect]

set cell_area  0.0
set macro_area 0.0
set macros {}
set flops 0
set scan_flops 0
set scan_enable_missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match "DFF*" $name] || [string match "SDF*" $name]} {
        incr flops
    }
    if {[string match "SDF*" $name]} {
        incr scan_flops
        if {![reaches_scan_enable [[$inst findITerm SE] getNet]]} { lappend scan_enable_missing [$inst getName] }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
judge [expr {$utilization >= 53.0 && $utilization <= 66.0}] "utilization 56% start, placed at most 66%" [format "%.1f%%" $utilization]

# ----------------------------------------------------------------------------
# Macros: count, orientation, side, channels and halos
# ----------------------------------------------------------------------------

judge [expr {[llength $macros] == 8}] "eight SRAM macros" "[llength $macros] found"

set mid_x [expr {($core_x0 + $core_x1) / 2}]
set mid_y [expr {($core_y0 + $core_y1) / 2}]
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    judge [expr {$orient in {R0 MY}}] "orientation R0 or MY" "$name $orient"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro fixed" "$name [$inst getPlacementStatus]"
    judge [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "inside the core" $name

    # Write buffer: south-west, pins west, 20 um to the west edge
    if {[string match "*u_wbuf_ram*" $name]} {
        judge [expr {$orient eq "R0" && $y1 <= $mid_y + 1.0 && $x0 < $mid_x}] "write buffer south-west, facing west" "$name at [format %.1f,%.1f $x0 $y0]"
        judge [expr {$x0 - $core_x0 >= 19.99}] "write buffer pin channel 20 um" [format "%s %.1f um" $name [expr {$x0 - $core_x0}]]
    }

    # Read buffer: south-east, pins east, 20 um to the east edge
    if {[string match "*u_rbuf_ram*" $name]} {
        judge [expr {$orient eq "MY" && $y1 <= $mid_y + 1.0 && $x1 > $mid_x}] "read buffer south-east, facing east" "$name at [format %.1f,%.1f $x0 $y0]"
        judge [expr {$core_x1 - $x1 >= 19.99}] "read buffer pin channel 20 um" [format "%s %.1f um" $name [expr {$core_x1 - $x1}]]
    }

    # Predictor banks: north-west block, columns facing each other
    if {[string match "*u_pred_bank*" $name]} {
        judge [expr {$y0 >= $mid_y - 1.0 && $x0 < $mid_x}] "predictor bank north-west" "$name at [format %.1f,%.1f $x0 $y0]"
        lappend bank_boxes [list $name $orient $x0 $x1]
    }
}

# The left column faces east (MY), the right column faces west (R0)
if {[info exists bank_boxes]} {
    set lefts  [lmap bank $bank_boxes { if {[lindex $bank 1] eq "MY"} { lindex $bank 3 } else continue }]
    set rights [lmap bank $bank_boxes { if {[lindex $bank 1] eq "R0"} { lindex $bank 2 } else continue }]
    judge [expr {[llength $lefts] == 2 && [llength $rights] == 2}] "predictor columns MY and R0" "[llength $lefts] MY, [llength $rights] R0"
    if {[llength $lefts] && [llength $rights]} {
        set channel [expr {[tcl::mathfunc::min {*}$rights] - [tcl::mathfunc::max {*}$lefts]}]
        judge [expr {$channel >= 19.99}] "predictor channel 20 um" [format "%.1f um" $channel]
    }
}

# Halo: no standard cell within 2 um of a macro
set halo 2.0
set in_halo {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[um [$box xMax]] > [um [$mbox xMin]] - $halo && [um [$box xMin]] < [um [$mbox xMax]] + $halo &&
            [um [$box yMax]] > [um [$mbox yMin]] - $halo && [um [$box yMin]] < [um [$mbox yMax]] + $halo} {
            lappend in_halo [$inst getName]
            break
        }
    }
}
judge [expr {[llength $in_halo] == 0}] "2 um macro halos kept clear" "[llength $in_halo] cells inside, [lrange $in_halo 0 2]"

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set wrong_side {}
set unplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    dict set pin_layers [[$box getTechLayer] getName] 1
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[string match "sl_*" $name]} {
        set ok [expr {abs($x - $die_x0) < 1.0}]
    } elseif {[string match "fb_*" $name]} {
        set ok [expr {abs($x - $die_x1) < 1.0}]
    } else {
        set ok [expr {abs($y - $die_y1) < 1.0}]
    }
    if {!$ok} { lappend wrong_side $name }
}
judge [expr {[llength $unplaced] == 0}] "every port has a pin" "[llength $unplaced] without"
judge [expr {[llength $wrong_side] == 0}] "slice west, fabric east, rest north" "[llength $wrong_side] on a wrong side [lrange $wrong_side 0 3]"

set clock_x [um [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] xMin]]
judge [expr {abs($clock_x - ($die_x0 + $die_x1) / 2) < 0.1 * ($die_x1 - $die_x0)}] "clk at the north centre" [format "x = %.1f um" $clock_x]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set high_pins [lmap layer [dict keys $pin_layers] { if {$layer in {M8 M9}} { set layer } else continue }]
judge [expr {[llength $high_pins] == 0}] "pins on M1 to M7" "layers [dict keys $pin_layers]"

set flow_text ""
foreach file [glob flow/*.tcl] {
    set channel [open $file]
    append flow_text [read $channel]
    close $channel
}
set signal_ranges [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)} $flow_text]
set top_ok [expr {[llength $signal_ranges] > 0}]
foreach {match range} $signal_ranges {
    if {![regexp {^M\d-M7$} $range]} { set top_ok 0 }
}
judge $top_ok "flow routes signals up to M7" "[lmap {match range} $signal_ranges { set range }]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The four reset-synchronizer flops keep their asynchronous reset and stay off the chains
set plain [expr {$flops - $scan_flops}]
judge [expr {$plain <= 4}] "every flop a scan flop but the reset synchronizers" "$scan_flops of $flops, $plain plain"
judge [expr {[llength $scan_enable_missing] == 0}] "scan enable on every scan flop" "[llength $scan_enable_missing] missing"

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Loads of a net through buffers: scan inputs and output ports
proc shift_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
    return $loads
}

# Chains traced from scan_in to scan_out
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 pclk}
set visited [dict create]
set chain_faults {}
set lengths {}
dict for {chain clock} $chain_clocks {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} { lappend chain_faults "scan_in\[$chain\] unconnected"; continue }
    set length 0
    set last ""
    set ended ""
    while {1} {
        set loads [shift_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops ([llength $loads] shift loads)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} { set ended $item; break }
        if {[dict exists $visited [$item getName]]} { lappend chain_faults "chain $chain loops at [$item getName]"; break }
        dict set visited [$item getName] $chain
        if {[clock_port [$item findITerm CLK]] ne $clock} {
            lappend chain_faults "chain $chain ($clock) holds [$item getName] of another clock"
        }
        incr length
        set last $item
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} { lappend chain_faults "chain $chain stops at [$item getName]"; break }
    }
    if {$ended ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$ended'" }
    if {$last ne "" && [regexp {_sync[./\\]+stage1} [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $length
}
judge [expr {[llength $chain_faults] == 0}] "eight chains by clock, port to port" \
    [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "lengths $lengths"}]
judge [expr {[dict size $visited] == $scan_flops}] "every scan flop on one chain" "[dict size $visited] of $scan_flops"
set clock_lengths [lrange $lengths 0 6]
set spread [expr {[llength $clock_lengths] == 7 ? [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] : -1}]
judge [expr {$spread >= 0 && $spread <= 2}] "clk chains balanced within two flops" "spread $spread"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "floorplan check: %d passed, %d failed" [expr {$checks - $fails}] $fails]
exit [expr {$fails ? 1 : 0}]
