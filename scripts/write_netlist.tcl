# ============================================================================
# write_netlist.tcl    gate-level Verilog of a database
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
