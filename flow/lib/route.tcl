source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/spare_top_up.tcl
source scripts/scan_trace.tcl
read_db $build/4_shift.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl
set reports $build/reports
file mkdir $reports

# CELLS BARRED FROM REPAIR
# The platform's pattern for small drives also bars the delay cells, which
# hold repair may use
set barred {}
foreach cell [get_lib_cells $dont_use] {
  set free [string match HB*xp67_* [get_name $cell]]
  foreach pattern $dont_use_except {
    if {[string match $pattern [get_name $cell]]} {
      set free 1
    }
  }
  if {!$free} {
    lappend barred $cell
  }
}
set_dont_use $barred
unset_dont_use [get_lib_cells HB*xp67_*]
unset_dont_use [get_lib_cells $dont_use_except]

# Worst setup and hold slack and setup TNS at the slow and fast corners
proc corner_slacks {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %s TNS %s, hold WNS %s TNS %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}

# GLOBAL ROUTE
# Pin access crowds M2 and M3, and the grid's straps take part of M5 to M7, so
# the lower layers give up more of their tracks and the wires climb early
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_signal_layer 0.15
pin_access
global_route -congestion_report_file $reports/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS
# The tree is built, so port budgets count from the mean register arrival.
# The register nearest the mean is chosen when the constraints are read, so
# they are read on the global routes' parasitics, which are estimated again
# for the ports' loads. Read before any parasitics, in run 9, they took a
# register 53 ps from the mean at SS as the reference.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
corner_slacks "route: global"

# REPAIR ON GLOBAL ROUTES
# Extracted wires come out longer than the global routes, and run 8's
# sign-off read clock gate enables 17% over Liberty's slew limit, so the
# repair keeps a margin under the slew and capacitance limits. Run 15's
# worst data net came out of extraction at 291.3 ps at SS (place4388, a BUFx5,
# into _69070_/B2) behind a margin of 20%, over the 290 ps that the block
# holds its data nets to; a margin of 30%, as the shift stage's, aims the
# global routes at 224 ps.
set clock_cells [keep_clock_network]
repair_design -slew_margin 30 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_congestion_design.rpt
estimate_parasitics -global_routing
repair_setup_around_lockups $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -verbose
# Endpoints that the repair leaves within this margin get delay cells where
# setup has room (checks.tcl); the new cells are placed and routed globally
# before each round's timing
hold_leftovers route $route_leftover_margin_ps {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental} {estimate_parasitics -global_routing}
# SLEW AFTER THE TIMING REPAIR
# The timing and hold repairs come after the slew repair and can undo it: in
# run 26 the slew repair left net5910 (a BUFx5 from placement repair and 80
# loads) within its margin, and after the timing repair the global routes
# read 315 to 376 ps at its loads at SS, over the library's 320 ps; sign-off
# read up to 376.7 ps on 32 pins. The slew repair therefore runs once more on
# the repaired design, with the same margins.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
release_cells $clock_cells
global_route -start_incremental
# No later stage adds a cell, so the spares are topped up here where the
# repair has left cells out of their reach (spare_top_up.tcl)
set topped_up [top_up_spare_clusters $reports]
puts "route: $topped_up spare clusters added"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_congestion_timing.rpt
report_spare_cover "route"
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/5_global_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/5_global_hold.rpt
corner_slacks "route: repaired"
report_clock_skew -setup > $reports/5_global_skew.rpt

write_db $build/5_1_global.odb

# ANTENNAS
# The kit's technology LEF states no antenna rule, and the checker then spends
# most of an hour on the scan enable's net to find nothing, so the check and
# the repair run only for a technology that has rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    set antenna_rules 1
  }
}
puts "route: antenna rules in the technology: $antenna_rules"
if {$antenna_rules && [check_antennas -report_file $reports/5_global_antennas.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# DETAILED ROUTE
# The router's result depends on its thread count, which is pinned. Its
# layers are those of set_routing_layers.
set_thread_count 8
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set antenna_rounds 0
while {$antenna_rules && [check_antennas -report_file $reports/5_route_antennas.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/5_route_maze.log -verbose 1
  incr antenna_rounds
}

# ROUTER LEFTOVERS
# The router can end with a violation that its own rounds do not mend: run
# 25 kept one M2 spacing violation through its last twelve rounds, where a
# placement repair buffer's output climbed to M3 on the last track beside
# round-key bank 3's pin edge. Within this session the router keeps its
# design, and a second detailed_route routes only the nets whose wires are
# gone (a test on a small block: the same wire length, one round). Each
# round rips up the nets that the report names and the signal nets of every
# cell within reach of a violation, and routes them again; a fresh session
# would route the whole die from the guides (run 25's ECO database: 638
# violations in the first round). The route stage keeps the report of the
# first pass beside the last.
proc report_markers {path} {
  set markers {}
  if {![file exists $path]} {
    return $markers
  }
  set handle [open $path]
  set nets {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      set nets {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $nets $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $markers
}
if {[file exists $reports/5_route_drc.rpt]} {
  file copy -force $reports/5_route_drc.rpt $reports/5_route_drc_first.rpt
}
set leftover_reach_um {3 6 10}
set mend_round 0
set markers [report_markers $reports/5_route_drc.rpt]
while {[llength $markers] > 0 && $mend_round < [llength $leftover_reach_um]} {
  set reach [expr {round([lindex $leftover_reach_um $mend_round] * [$block getDbUnitsPerMicron])}]
  set ripped {}
  foreach marker $markers {
    lassign $marker nets x1 y1 x2 y2
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ni $ripped} {
        lappend ripped $net
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set left [expr {round($x1 * $dbu) - $reach}]
    set bottom [expr {round($y1 * $dbu) - $reach}]
    set right [expr {round($x2 * $dbu) + $reach}]
    set top [expr {round($y2 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $left || [$bbox xMin] > $right || [$bbox yMax] < $bottom || [$bbox yMin] > $top
          || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $ripped} {
          lappend ripped $net
        }
      }
    }
  }
  set names {}
  foreach net $ripped {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr mend_round
  puts "route: mend round $mend_round, [llength $markers] violations, [llength $names] nets routed again: [join $names {, }]"
  detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/5_route_maze.log -verbose 1
  set markers [report_markers $reports/5_route_drc.rpt]
}

# FINAL CHECKS
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "route: $markers router violations"
report_design_area

write_db $build/5_route.odb
