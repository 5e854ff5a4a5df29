# ============================================================================
# region_gates.tcl    region clock gates placed beside the clock root
# ============================================================================

# The region gates sit just inside the core below the clk pin, off the
# macros, and stay put through global placement. Detailed placement only
# legalises them.
set gate_pattern {u_clock_control[./\\]+.*u_icg$}
set gate_pitch_x 2.0
set gate_pitch_y [expr {2 * 0.270}]
set gates_per_row 7
set macro_clearance 3.0

set block [ord::get_db_block]
set named {}
foreach inst [$block getInsts] {
    if {[regexp $gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend named [list [$inst getName] $inst]
    }
}
set gates [lmap item [lsort -dictionary -index 0 $named] { lindex $item 1 }]
if {![llength $gates]} { error "no region clock gates match $gate_pattern" }

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set top_y [expr {[micron [$core yMax]] - 1.5}]

# Cluster width and height, then the nearest spot off every macro
set columns [expr {min($gates_per_row, [llength $gates])}]
set rows [expr {([llength $gates] + $gates_per_row - 1) / $gates_per_row}]
set width [expr {$columns * $gate_pitch_x}]
set height [expr {$rows * $gate_pitch_y}]
set x0 [expr {$root_x - $width / 2}]
set y0 [expr {$top_y - $height}]
for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set mx0 [expr {[micron [$box xMin]] - $macro_clearance}]
        set mx1 [expr {[micron [$box xMax]] + $macro_clearance}]
        set my0 [expr {[micron [$box yMin]] - $macro_clearance}]
        set my1 [expr {[micron [$box yMax]] + $macro_clearance}]
        if {$x0 + $width <= $mx0 || $x0 >= $mx1 || $y0 + $height <= $my0 || $y0 >= $my1} continue
        if {abs($mx0 - $width - $x0) < abs($mx1 - $x0)} {
            set x0 [expr {$mx0 - $width}]
        } else {
            set x0 $mx1
        }
        set moved 1
    }
    if {!$moved} break
}

set index 0
foreach inst $gates {
    set x [expr {$x0 + ($index % $gates_per_row) * $gate_pitch_x}]
    set y [expr {$y0 + ($index / $gates_per_row) * $gate_pitch_y}]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "region clock gates: %d at (%.1f, %.1f) um, clock pin at x %.1f um" [llength $gates] $x0 $y0 $root_x]
