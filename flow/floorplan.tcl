# ============================================================================
# floorplan.tcl    outline, macros, pins, taps and power grid
# ============================================================================

source [file dirname [info script]]/open.tcl

read_lefs
read_verilog $build/synth.v
link_design $top

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The outline was derived from the cell area after scan at 56% utilization
# and frozen with the RTL, so a netlist change no longer moves it
set die_w        142.560
set die_h        226.800
set core_margin  2.160
set core_w [expr {$die_w - 2 * $core_margin}]
set core_h [expr {$die_h - 2 * $core_margin}]

set macro_area 9033.0
set synth_area [cell_area]
set scan_extra 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {^DFFHQN(x\d)} $name {SDFH\1} scan_name]} {
        set scan_master [[ord::get_db] findMaster $scan_name]
        set master [$inst getMaster]
        set scan_extra [expr {$scan_extra + [square_micron [expr {([$scan_master getWidth] - [$master getWidth]) * [$master getHeight]}]]}]
        incr flops
    }
}
set scan_area [expr {$synth_area + $scan_extra}]

puts [format "synthesized cell area  %10.1f um2" $synth_area]
puts [format "scan flops             %10d (%+.1f um2)" $flops $scan_extra]
puts [format "core                   %10.3f x %.3f um" $core_w $core_h]
puts [format "starting utilization   %10.1f%%" [expr {100 * ($scan_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros, pins, taps and grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
    -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
    -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/pdn.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

set channel [open $build/floorplan.txt w]
puts $channel [format "synth_area_um2   %.1f" $synth_area]
puts $channel [format "scan_area_um2    %.1f" $scan_area]
puts $channel [format "core_um          %.3f %.3f" $core_w $core_h]
puts $channel [format "die_um           %.3f %.3f" $die_w $die_h]
puts $channel [format "utilization_pct  %.1f" [expr {100 * ($scan_area + $macro_area) / ($core_w * $core_h)}]]
close $channel

write_db $build/floorplan.odb
