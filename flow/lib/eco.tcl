source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/5_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl
set reports $build/reports
file mkdir $reports

# CELLS BARRED FROM REPAIR
set barred {}
foreach cell [get_lib_cells $dont_use] {
  if {![string match HB*xp67_* [get_name $cell]]} {
    lappend barred $cell
  }
}
set_dont_use $barred
unset_dont_use [get_lib_cells HB*xp67_*]

# CONSTRAINTS AND PARASITICS
# The routed wires are extracted, so the repair sees what sign-off sees
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_eco_before.spef
}

proc eco_slacks {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %s TNS %s, hold WNS %s TNS %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}
eco_slacks "eco: before"

# REPAIR
# Slew at the keystream buffer's clock gate enables, the last setup misses
# behind m_axis_tready and a few hold misses of a few picoseconds. The margins
# cover the difference between this extraction and sign-off's.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin_ps -verbose
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
detailed_placement
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires, so that the
# incremental router takes them again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: $changed instances added or resized"
global_route -end_incremental
global_connect
check_supplies

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set markers 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set handle [open $reports/5_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers router violations"
write_db $build/5_eco.odb
