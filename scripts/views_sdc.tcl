# ============================================================================
# views_sdc.tcl    stand-alone SDC of one mode, written by the timer
# ============================================================================

source flow/kit.tcl

set mode   $::env(VIEWS_MODE)
set odb    $::env(VIEWS_ODB)
set spef   $::env(VIEWS_SPEF)
set output $::env(VIEWS_OUT)
set_thread_count 1

# ----------------------------------------------------------------------------
# Every corner, so that the port reference registers suit all three
# ----------------------------------------------------------------------------

suppress_message STA 1212
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $odb
foreach corner $corners { read_spef -corner $corner $spef }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/bajada_cm.$mode.sdc
write_sdc -no_timestamp $output

# The written file must not lean on the helper procedures
set handle [open $output]
set text [read $handle]
close $handle
foreach word {source at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
    if {[string first $word $text] >= 0} { error "$output still holds '$word'" }
}
puts "VIEWS-SDC $mode [llength [split $text \n]] lines"
