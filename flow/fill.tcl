# ============================================================================
# fill.tcl    decap and filler cells in the routed rows
# ============================================================================

source [file dirname [info script]]/open.tcl

open_stage drt

# Each gap takes fill of its neighbours' threshold flavour, so every flavour's
# set is offered
set fill_cells {}
foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/route.odb
