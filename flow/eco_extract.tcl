# ============================================================================
# eco_extract.tcl    parasitics of the first ECO's database
# ============================================================================

# Extraction drops the router's patch shapes from the database in memory, so
# it runs in a session of its own and the second ECO round reads its SPEF.

source [file dirname [info script]]/open.tcl

open_stage eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco.spef
