# ============================================================================
# port_buffers.tcl    port buffers placed beside their pins
# ============================================================================

# Each signal port's own buffer (buffer_ports) is set just inside the core
# edge beside its pin and stays put through global placement, as the region
# gates do; detailed placement only legalises it. Left free, timing-driven
# placement pulls a buffer towards its loads or its driver: in run R19 it
# left 329 of 1,340 port buffers 40 um or more from their pins, so the port
# net carried up to 150 um of wire (an output slew of 785 ps on
# fb_wdat_data[24]), and the later rounds had to move 256 input buffers
# into a routed edge. Beside the pin, the wire lies inside the block, where
# repair_design buffers and sizes it. Clock ports have no such buffer.
set port_pattern {^(sl|fb|apb|scan)_}

set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {![regexp $port_pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue

    # The cell's nearest spot inside the core to the pin's centre
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend port_buffers $inst
}
if {![llength $port_buffers]} { error "no port buffer matches $port_pattern" }
puts "port buffers: [llength $port_buffers] set beside their pins"
