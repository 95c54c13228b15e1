source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
set mode $::env(MODE)
read_db $build/6_final.odb

# RESOLVED CONSTRAINTS
# The port budgets take their reference register when the SDC is read, so the
# SPEF comes first, as in the finish stage. write_sdc then gives the budgets
# with that register's clock pin and drops the project's own procedures.
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

set output $::env(HANDOFF_DIR)/${design}_$mode.sdc
write_sdc -no_timestamp $output
puts "handoff: $mode constraints [file size $output] bytes"
