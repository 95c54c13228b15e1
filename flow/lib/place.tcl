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

# MACRO CLOCK GATES
# The placer leaves some macro clock gates far from their macro: in the first
# placement with the tie repair, the gates of round-key bank 3 and of the
# ingress FIFO's even read port stood 38 and 34 um from their clock pins, and
# the tree stage then found bank 3's pin 18 ps after its target at FF, since
# the gate's output wire ran to the buffer beside the macro. Each gate goes
# beside its pin, on the pin's side of the macro, before legalisation.
set gate_gap_um 1.0
set gate_distance_limit_um 10.0
proc macro_gate_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}
proc macro_gate_distance {gate pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_box [$pin getBBox]
  set gate_box [$gate getBBox]
  set dx [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$gate_box xMin] + [$gate_box xMax]) / 2.0)}]
  set dy [expr {abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$gate_box yMin] + [$gate_box yMax]) / 2.0)}]
  return [expr {($dx + $dy) / $dbu}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_gates 0
foreach gate [macro_clock_gates] {
  set pin [macro_gate_pin $gate]
  if {$pin eq "NULL"} {
    error "place: [$gate getName] reaches a macro only through buffers"
  }
  set before [macro_gate_distance $gate $pin]
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gate_width - int($gate_gap_um * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + int($gate_gap_um * $dbu)}]
  }
  $gate setLocation $x [expr {$pin_y - $gate_height / 2}]
  $gate setPlacementStatus PLACED
  puts [format "place: %s from %.1f to %.1f um of %s" [$gate getName] $before [macro_gate_distance $gate $pin] [$pin getName /]]
  incr moved_gates
}
puts "place: $moved_gates macro clock gates beside their clock pins"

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
# Legalisation and repair must leave each macro clock gate beside its pin
set far_gates {}
foreach gate [macro_clock_gates] {
  set distance [macro_gate_distance $gate [macro_gate_pin $gate]]
  if {$distance > $gate_distance_limit_um} {
    lappend far_gates [format "%s %.1f um" [$gate getName] $distance]
  }
}
if {[llength $far_gates] > 0} {
  error "place: [llength $far_gates] macro clock gates more than $gate_distance_limit_um um from their clock pins: [join $far_gates {, }]"
}
global_connect
check_supplies
check_constraints
estimate_parasitics -placement

write_db $build/3_place.odb
