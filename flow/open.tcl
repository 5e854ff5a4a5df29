# ============================================================================
# open.tcl    libraries, corners and constraints for every stage
# ============================================================================

source [file dirname [info script]]/kit.tcl

set build $::env(FLOW_BUILD)
set top   $::env(FLOW_TOP)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Cell libraries are read first, because the first library sets the units
define_corners slow fast
foreach lib [concat [cell_libs SS] [macro_libs]] { read_liberty -corner slow $lib }
foreach lib [concat [cell_libs FF] [macro_libs]] { read_liberty -corner fast $lib }

proc read_lefs {} {
    foreach lef [lef_files] { read_lef $lef }
}

# One free site each side of every cell keeps neighbouring M1 pins apart,
# because their M2 access vias set off the end-of-line rules when abutted
proc open_stage {name} {
    read_db $::build/$name.odb
    set_placement_padding -global -left 1 -right 1
}

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc square_micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}
}

# ----------------------------------------------------------------------------
# Constraints, derates and parasitics
# ----------------------------------------------------------------------------

proc read_constraints {{free_test 1}} {
    puts "constraints: $::env(FLOW_SDC)"
    read_sdc $::env(FLOW_SDC)

    # The flow leaves scan_en and test_mode free, so that their nets are
    # buffered like any other and shift paths can be repaired later
    if {$free_test} {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }

    # OCV derates, 10% on the SRAMs, which have a typical view only
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late  1.05 -cell_delay -net_delay
    foreach master $::macro_masters {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
    }

    # The platform gives M8 and M9 no resistance
    source $::kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # The tree runs on M5 and M6, not at the platform's 51 ohm/um
    set_wire_rc -clock -layer M5
}

proc set_layer_ranges {} {
    set_routing_layers -signal M2-M7 -clock M5-M6
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc is_core_cell {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}}
}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[is_core_cell $master]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    return [square_micron $area]
}
