# ============================================================================
# views_abstract.tcl    LEF abstract and gate netlists of the block
# ============================================================================

set odb    $::env(VIEWS_ODB)
set folder $::env(VIEWS_DIR)
set top    $::env(VIEWS_TOP)
set_thread_count 1

read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $top} { error "the database holds [$block getName], not $top" }

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $folder/$top.lef

# Every supply port of the database must come out as a supply pin
set handle [open $folder/$top.lef]
set text [read $handle]
close $handle
foreach bterm [$block getBTerms] {
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp "\n  PIN $name\n\[^\n\]*\n    USE $use ;" $text]} {
        error "$top.lef has no $use pin $name"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    puts "supply pin $name $use on [lsort -unique $layers]"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr count }
}
puts "physical-only cells: $count instances of [llength $physical] masters"

write_verilog -remove_cells $physical $folder/$top.v
write_verilog -include_pwr_gnd $folder/$top.phys.v
puts "VIEWS-ABSTRACT $top"
