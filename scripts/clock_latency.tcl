# ============================================================================
# clock_latency.tcl    clock arrival at the register clock pins, one corner
# ============================================================================

# One session for each corner (LATENCY_CORNER: SS, TT or FF), so that no
# other corner's delays reach the figures. Each register's arrival is taken
# as the sign-off helper of the constraints takes it (midway between its
# early and late clock paths), and the SRAM clock pins are left out. Prints
# one line per clock: LATENCY clock corner registers min mean max (ps).

source flow/kit.tcl

set corner $::env(LATENCY_CORNER)
set_thread_count 1
suppress_message STA 1212

proc give_up {message} {
    puts "LATENCY-ERROR $message"
    exit 1
}

foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $::env(LATENCY_ODB)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bajada_cm.func.sdc

foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name arrivals means
    set values {}
    dict for {pin corners} $arrivals {
        dict for {scene time} $corners { lappend values [expr {$time * 1e12}] }
    }
    if {[llength $values] == 0} { give_up "no register arrival for $clock" }
    if {[dict size $means] != 1} { give_up "[dict size $means] corners loaded, one expected" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "LATENCY %-5s %s %6d %7.1f %7.1f %7.1f" $clock $corner [dict size $arrivals] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts "LATENCY-DONE $corner"
