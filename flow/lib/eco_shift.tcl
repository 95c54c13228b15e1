source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set corner $::env(ECO_SHIFT_CORNER)
set spef $::env(ECO_SHIFT_SPEF)
set margin $::env(ECO_SHIFT_MARGIN)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111

# ONE CORNER
# The shift clocks are generated at the group muxes, and their latencies mix
# corners when several are loaded
define_corners $corner
foreach path [concat $lib_files($corner) $macro_libs] {
  read_liberty -corner $corner $path
}
read_db $::env(ECO_SHIFT_DB)
source $::env(FLOW_DIR)/checks.tcl

# CONSTRAINTS AND PARASITICS
# The sign-off shift constraints, read between two readings of the SPEF as in
# the other stages
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_spef -corner $corner $spef
read_constraints constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# HOLD PATHS UNDER THE MARGIN
# Each line names the path's start and end cells and the cells between them
proc db_inst {pin} {
  if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL" || $db_pin eq ""} {
    return ""
  }
  return [[$db_pin getInst] getName]
}

set scene [sta::find_scene $corner]
set handle [open $::env(ECO_SHIFT_DATA) w]
puts $handle [list worst [sta::format_time [sta::worst_slack_scene $scene min] 2]]
foreach path_end [find_timing_paths -scenes $corner -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cells {}
  foreach point [get_property $path_end points] {
    set inst [db_inst [get_property $point pin]]
    if {$inst ne "" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  puts $handle [list path [format %.2f [get_property $path_end slack]] \
    [db_inst [get_property $path_end startpoint]] [db_inst [get_property $path_end endpoint]] $cells]
}
close $handle
