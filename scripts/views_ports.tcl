# ============================================================================
# views_ports.tcl    model constraints with port transitions, not drivers
# ============================================================================

source flow/kit.tcl

set corner $::env(VIEWS_CORNER)
set odb    $::env(VIEWS_ODB)
set spef   $::env(VIEWS_SPEF)
set sdc    $::env(VIEWS_SDC)
set output $::env(VIEWS_OUT)
set_thread_count 1

# ----------------------------------------------------------------------------
# Block at one corner
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $odb
read_spef $spef
read_sdc $sdc

# ----------------------------------------------------------------------------
# Driven ports
# ----------------------------------------------------------------------------

set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle

set kept {}
set driven {}
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        lappend kept $line
        continue
    }
    if {![regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        error "driver line of $sdc not understood: $line"
    }
    lappend driven $port
}
if {![llength $driven]} { error "$sdc sets no driving cell" }

# ----------------------------------------------------------------------------
# Transitions in place of the drivers
# ----------------------------------------------------------------------------

# Each driver becomes the transition it gives at its port. The timer puts a
# driver's load-dependent delay on the port's own net, inside the block, so
# a model written with drivers carries that delay and the parent adds it
# again at the pin.
foreach port $driven {
    set object [get_ports $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set slew [get_property $object slew_${side}_$edge]
            lappend kept [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew $port]
        }
    }
}

set handle [open $output w]
puts $handle [join $kept "\n"]
close $handle
puts "VIEWS-PORTS $corner [llength $driven] driven ports, $output"
