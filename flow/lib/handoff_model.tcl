source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111

# ONE CORNER
# Only this corner's libraries are loaded. With several corners in the
# session the model writer mixes them, and the fast view then carries the slow
# clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach path [concat $lib_files($corner) $macro_libs] {
  read_liberty -corner $corner $path
}
read_db $build/6_final.odb

# PARASITICS AND CONSTRAINTS
# The same order as the finish stage, with the SPEF read again after the SDC
# for the port loads
set ::clock_tree_built 1
read_spef -corner $corner $build/6_final.spef
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/6_final.spef

# MODEL
set output $::env(HANDOFF_DIR)/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $output

# SUPPLY PINS
# The writer gives VDD and VSS as signal inputs. They become supply pins at
# the library's nominal voltage, as in the LEF and the power netlist.
set file [open $output]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff: no nominal voltage in $output"
}
set edits 0
incr edits [regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
  incr edits [regsub $pattern $text "\n\\1pg_pin($name) {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" text]
}
if {$edits != 3} {
  error "handoff: $output: [expr {3 - $edits}] of the supply edits found nothing to change"
}
set file [open $output w]
puts -nonewline $file $text
close $file
puts "handoff: $corner model [file size $output] bytes"
