# ============================================================================
# picture_dump.tcl    boxes, pins and nets for the die picture
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_OUT) w]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "database $::env(PICTURE_DB)"
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Instances, fill left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match FILLER* [$inst getName]] || $type eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set kind tap
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind cell
    }
    puts $out "$kind [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Ports
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Data nets for the unit of unnamed gates. Clock, scan and supply nets are
# left out, because they join units that share no logic.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set members {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
        lappend members [[$iterm getInst] getName]
    }
    if {[llength $members] > 1 && [llength $members] <= 32} {
        puts $out "net [$net getName] [join $members]"
    }
}
close $out
