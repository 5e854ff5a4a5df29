# ============================================================================
# pdn.tcl    power grid from M1 rails to M9 under the bumps
# ============================================================================

set bump_pitch 50.0
set pad_size   20.0
set top_width  1.6
set top_pitch  10.0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# A checkerboard of VDD and VSS pads, centred on the core
set columns [expr {int(($core_x1 - $core_x0 - $pad_size) / $bump_pitch) + 1}]
set rows    [expr {int(($core_y1 - $core_y0 - $pad_size) / $bump_pitch) + 1}]
set first_x [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {$core_y0 + ($core_y1 - $core_y0 - ($rows - 1) * $bump_pitch) / 2}]
set first_x [expr {round($first_x * 1000) / 1000.0}]
set first_y [expr {round($first_y * 1000) / 1000.0}]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.616 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 3.4 -pitch $top_pitch -offset 1.000

# M9 pairs every 10 um put VDD 2.5 um left of each column of pads and VSS
# 2.5 um right, so both rails run under every pad of the checkerboard
set m9_offset [expr {fmod($first_x - 2.5 - $top_width / 2 - $core_x0 + 10 * $top_pitch, $top_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {5.0 - $top_width}] -pitch $top_pitch \
    -offset [expr {round($m9_offset * 1000) / 1000.0}]

add_pdn_connect -grid core -layers {M1 M2}
# Each M2-to-M5 stack blocks M3 and M4 under the strap, and the first routing
# pass left three times the average markers there, so M5 runs at twice the
# M6 pitch
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default cut arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Core M5 straps pass over the SRAMs and take their M4 supply stripes
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2} \
    -orient {R0 MY}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Pads over their straps
# ----------------------------------------------------------------------------

# Every pad must cover an M9 strap of its own rail from edge to edge
set m9 [[ord::get_db_tech] findLayer M9]
set strap_x {}
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m9} continue
            dict lappend strap_x $net_name [list [micron [$box xMin]] [micron [$box xMax]]]
        }
    }
}

set channel [open $build/bumps.txt w]
foreach bump $bumps {
    lassign $bump net x y
    set covered 0
    foreach span [dict get $strap_x $net] {
        lassign $span low high
        if {$low >= $x - $pad_size / 2 && $high <= $x + $pad_size / 2} { incr covered }
    }
    if {!$covered} { error "no $net strap under the pad at $x $y" }
    puts $channel [format "%s %.3f %.3f" $net $x $y]
}
close $channel
puts "bumps: [llength $bumps] pads, $columns x $rows, written to $build/bumps.txt"
