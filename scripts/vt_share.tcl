# ============================================================================
# vt_share.tcl    standard cells by threshold flavour
# ============================================================================

source flow/kit.tcl

set limit_pct $::env(VT_LIMIT_PCT)

if {[info exists ::env(VT_ODB)] && $::env(VT_ODB) ne ""} {
    set source_name $::env(VT_ODB)
    read_db $source_name
} else {
    set source_name $::env(VT_NETLIST)
    foreach lef [lef_files] { read_lef $lef }
    read_verilog $source_name
    link_design bajada_cm
}
puts "design: $source_name"

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flavours {L R SL}
foreach vt $flavours {
    set cells($vt) 0
    set area($vt)  0.0
}
set skipped(macro)    0
set skipped(physical) 0
set unknown {}

# Taps, fillers and decaps are physical only. Tie cells are counted.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr skipped(macro)
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr skipped(physical)
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    incr cells($vt)
    set area($vt) [expr {$area($vt) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total_cells 0
set total_area  0.0
foreach vt $flavours {
    incr total_cells $cells($vt)
    set total_area [expr {$total_area + $area($vt)}]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts ""
puts [format "%-8s %9s %8s %12s %8s" flavour cells "cells %" "area um2" "area %"]
foreach vt $flavours {
    set cell_pct [expr {$total_cells ? 100.0 * $cells($vt) / $total_cells : 0.0}]
    set area_pct [expr {$total_area > 0 ? 100.0 * $area($vt) / $total_area : 0.0}]
    puts [format "%-8s %9d %8.1f %12.1f %8.1f" [string map {L LVT R RVT SL SLVT} $vt] \
              $cells($vt) $cell_pct $area($vt) $area_pct]
}
puts [format "%-8s %9d %8.1f %12.1f %8.1f" total $total_cells 100.0 $total_area 100.0]
puts ""
puts "not counted: $skipped(macro) macros, $skipped(physical) taps, fillers and decaps"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set fails {}
if {[llength $unknown]} {
    lappend fails "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}

# The limit is on the count of cells. The area share is for information.
if {$total_cells == 0} {
    lappend fails "no standard cells found"
    set share_pct 100.0
} else {
    set share_pct [expr {100.0 * $cells(SL) / $total_cells}]
}
if {$share_pct > $limit_pct} {
    lappend fails [format "SLVT share of cells %.2f%% above %.2f%%" $share_pct $limit_pct]
}

foreach line $fails { puts "FAIL $line" }
set verdict [expr {[llength $fails] ? "FAIL" : "PASS"}]
puts [format "SLVT-SHARE %s  %.2f%% of standard cells (%d of %d), limit %.2f%%" \
          $verdict $share_pct $cells(SL) $total_cells $limit_pct]
if {[llength $fails]} {
    exit 1
}
