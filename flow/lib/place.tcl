source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/spares.tcl
source scripts/scan_trace.tcl
read_db $build/2_pdn.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# KEPT CELLS
# Kit cells that the RTL instantiates are never resized. This comes after the
# grid because global_connect skips cells marked so.
set kept 0
foreach inst [$block getInsts] {
  foreach pattern $kept_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "place: $kept kit cells kept as instantiated"

# CELLS BARRED FROM REPAIR
set_dont_use $dont_use
unset_dont_use [get_lib_cells $dont_use_except]

# CONSTRAINTS
read_constraints $::env(SDC_FILE)
check_constraints

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# TIE CELLS
# Synthesis leaves one tie-low cell, whose net would reach every tied macro
# clock gate across the die (1.9 ns of slew in run 23), so each tied-low pin
# gets its own. The tie-high net serves only the register files' write masks.
lassign $tie_low cell port
set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
repair_tie_fanout -separation 0 $library/$cell/$port
global_connect

write_db $build/3_1_global.odb

# SPARE CELLS
# The clusters follow the global placement, so they sit over the logic, and
# legalisation and repair see them like any other cell
place_spare_clusters $build/reports
place_gate_spares
keep_spares 0

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# FINAL CHECKS
global_connect
check_supplies
check_constraints
estimate_parasitics -placement

write_db $build/3_place.odb
