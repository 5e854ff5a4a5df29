# ============================================================================
# views_model.tcl    Liberty timing model of the block at one corner
# ============================================================================

source flow/kit.tcl

set corner $::env(VIEWS_CORNER)
set odb    $::env(VIEWS_ODB)
set spef   $::env(VIEWS_SPEF)
set sdc    $::env(VIEWS_SDC)
set output $::env(VIEWS_OUT)
set_thread_count 1

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------

# With several corners loaded the fast model took the slow clock-to-output
suppress_message STA 1212
foreach lib [concat [cell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $odb
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints with port transitions, not drivers
# ----------------------------------------------------------------------------

# A driving cell left here would be counted twice by the parent
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^set_driving_cell} $text]} { error "$sdc still sets driving cells" }

read_sdc $sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name bajada_cm_$corner -cell_name bajada_cm $output.raw

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The writer gives the supply ports as plain inputs. They become pg_pin
# groups on a voltage map at the library's own voltage.
set handle [open $output.raw]
set text [read $handle]
close $handle
if {![regexp {\n(\s*)nom_voltage\s*:\s*([\d.]+)\s*;} $text -> indent volts]} {
    error "$output.raw gives no nominal voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} continue
    set name [$bterm getName]
    set type [expr {$use eq "POWER" ? "primary_power" : "primary_ground"}]
    set level [expr {$use eq "POWER" ? $volts : 0.0}]
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[\\d.\]+;\\s*\\}"
    set group "pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $group text] != 1} { error "$output.raw has no single input pin $name" }
    append maps "${indent}voltage_map (\"$name\", $level);\n"
}
if {$maps eq ""} { error "the database has no supply port" }
regsub {\n(\s*)nom_voltage} $text "\n$maps\\1nom_voltage" text
set handle [open $output w]
puts -nonewline $handle $text
close $handle
file delete $output.raw
puts "VIEWS-MODEL $corner $output"
