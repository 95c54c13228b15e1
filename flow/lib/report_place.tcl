source $::env(FLOW_DIR)/load.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# CELLS, AREA AND THRESHOLD MIX
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 taps 0 macros 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
    switch -glob -- $name {
      *_SL { dict incr counts slvt }
      *_L { dict incr counts lvt }
      *_R { dict incr counts rvt }
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "placed cells      %d (without %d taps and %d macros)" [dict get $counts cells] [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "cell area         %.1f um2" [dict get $areas cells]]
puts $summary [format "tap area          %.1f um2" [dict get $areas taps]]
puts $summary [format "macro area        %.1f um2" [dict get $areas macros]]
puts $summary [format "core area         %.1f um2" $core_area]
puts $summary [format "utilisation       %.1f%%" [expr {100 * $used / $core_area}]]
puts $summary [format "threshold mix     LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
  [expr {100.0 * [dict get $counts lvt] / [dict get $counts cells]}] \
  [expr {100.0 * [dict get $counts rvt] / [dict get $counts cells]}] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# TIMING AT THE SLOW CORNER
# Setup is worst at the slow corner, so the figures over all corners are its own
with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
puts $summary "setup [string trim $worst]"
puts $summary "setup [string trim $total]"
close $summary
report_checks -scenes ss -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $reports/3_place_endpoints.rpt
report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} > $reports/3_place_paths.rpt

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose

# PICTURE
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/3_place.png
