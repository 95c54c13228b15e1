source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/5_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl
set reports $build/reports
file mkdir $reports

# TIMING ECO ON THE ROUTED DESIGN
# Detailed routing moves setup and hold by tens of picoseconds from the
# global routes' estimate (run 11: setup from 0 to -25.6 ps at SS behind the
# keystream head, hold -11.6 ps at FF behind m_axis_tready, where the repair
# on global routes had stopped for want of setup room that the extracted
# wires then gave). This stage repairs on the extracted parasitics of the
# routed design, legalises the new and resized cells alone, and routes only
# the nets whose pins changed.

# CELLS BARRED FROM REPAIR
set barred {}
foreach cell [get_lib_cells $dont_use] {
  if {![string match HB*xp67_* [get_name $cell]]} {
    lappend barred $cell
  }
}
set_dont_use $barred
unset_dont_use [get_lib_cells HB*xp67_*]

# MARGINS
# The repair sees the new wires only by estimate. Run 11's extraction agreed
# with sign-off within 1 ps on unchanged wires.
set eco_slew_margin_pct 10
set eco_cap_margin_pct 10
set eco_setup_margin_ps 8
set eco_hold_margin_ps 6

# Inputs whose paths need their setup room for hold: m_axis_tready has a 65%
# input budget and a minimum delay of 0, and reaches the egress registers
set eco_hold_inputs {m_axis_tready}

# CONSTRAINTS AND PARASITICS
# The SPEF comes from the extraction stage. The port budgets' reference
# register is chosen when the SDC is read, so the SPEF is read first, and
# again after the SDC for the ports' loads, as in the finish stage.
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}

proc corner_slacks {label} {
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %s TNS %s, hold WNS %s TNS %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  puts [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
corner_slacks "eco: before"
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/5_eco_setup_before.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/5_eco_hold_before.rpt

# Each net is known by its pins, and each pin by its cell's master, place and
# orientation, so that any net whose pins changed or moved is found again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[routable $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# The cells ahead of the lockup latches stay untouched through setup repair
# (see repair_setup_around_lockups). The global router follows the edits.
# The cells behind the hold-critical inputs are kept through setup repair as
# well: in a trial on run 11's routed design the repair spent the setup room
# of the m_axis_tready paths, which hold needs there, and hold at FF went from
# -11.6 to -15.7 ps.
# The cone is followed in the database from the port through logic up to
# the first register, clock gate or macro.
proc input_cone {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no port $port"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  set cells [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
        continue
      }
      dict set cells $inst 1
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}
set input_cone {}
foreach inst [input_cone $eco_hold_inputs] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend input_cone $inst
  }
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
repair_setup_around_lockups $eco_setup_margin_ps
foreach inst $input_cone {
  $inst setDoNotTouch 0
}
puts "eco: [llength $input_cone] cells behind [join $eco_hold_inputs {, }] kept through setup repair"
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
corner_slacks "eco: repaired"

# HOLD LEFTOVERS
# The repair buffers at a driver and so needs setup room at all of its loads.
# Behind m_axis_tready one buffer tree feeds every egress register, and
# the tightest load stops it (RSZ-0064, run 11). Each endpoint left gets a
# delay cell of its own in front of its data pin instead, the smallest of the
# ladder that mends hold there without taking setup below the margin. SLVT
# slows least from FF to SS, so its cells cost setup the least per
# picosecond of hold.
set hold_ladder {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
proc pin_slacks {pin} {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$setup eq "INF"} {
    set setup 1e9
  }
  if {$hold eq "INF"} {
    set hold 1e9
  }
  return [list $hold $setup]
}
set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps -group_path_count 1000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set pins {}
foreach path_end $ends {
  lappend pins [get_property $path_end endpoint]
}
set hold_cells {}
set hold_left {}
foreach pin $pins {
  set name [get_full_name $pin]
  lassign [pin_slacks $pin] hold setup
  if {$hold >= $eco_hold_margin_ps} {
    continue
  }
  if {$setup < $eco_setup_margin_ps} {
    lappend hold_left [format "%s (hold %.1f, setup %.1f ps)" $name $hold $setup]
    continue
  }
  insert_buffer -buffer_cell [lindex $hold_ladder 0] -load_pins [list $pin] -buffer_name hold_delay
  set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set chosen ""
  foreach cell $hold_ladder {
    if {[[$inst getMaster] getName] ne $cell} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $cell] 0]
    }
    lassign [pin_slacks $pin] hold setup
    if {$setup < $eco_setup_margin_ps} {
      break
    }
    set chosen $cell
    if {$hold >= $eco_hold_margin_ps} {
      break
    }
  }
  if {$chosen eq ""} {
    remove_buffers [$inst getName]
    lassign [pin_slacks $pin] hold setup
    lappend hold_left [format "%s (hold %.1f, setup %.1f ps)" $name $hold $setup]
    continue
  }
  if {[[$inst getMaster] getName] ne $chosen} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $chosen] 0]
  }
  lassign [pin_slacks $pin] hold setup
  lappend hold_cells [format "%s %s (hold %.1f, setup %.1f ps)" $name $chosen $hold $setup]
}
set handle [open $reports/5_eco_hold_cells.txt w]
foreach line $hold_cells {
  puts $handle "cell  $line"
}
foreach line $hold_left {
  puts $handle "left  $line"
}
close $handle
puts "eco: [llength $hold_cells] delay cells at hold endpoints, [llength $hold_left] endpoints left without room"
corner_slacks "eco: hold leftovers"

# LEGALISATION
# Only new and resized cells may move, so every other placed cell is locked
# around the legaliser and set back to PLACED after it
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $changed] cells added or resized, $removed removed, [llength $locked] kept in place"

# WIRES OF CHANGED NETS
set rerouted {}
foreach net [$block getNets] {
  if {![routable $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend rerouted $net
  }
}
set unwired 0
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: [llength $rerouted] nets to route, $unwired of them had wires removed"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
global_connect
check_supplies

# DETAILED ROUTE
# An incremental route on a routed design can stop on a pin that has lost its
# access point (DRT-1231), on a net that was not touched. The wires of every
# net on that pin's cell are then removed too and the route runs again; after
# four such rounds every signal wire is removed and the whole design is routed
# again on its guides. The thread count is pinned as in the routing stage.
set_thread_count 8
proc route_once {} {
  global reports build
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/5_eco_drc.rpt -output_maze $build/5_eco_maze.log -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    return $pin
  }
  error "eco: detailed route failed: $message"
}

set round 0
if {[llength $rerouted] == 0} {
  puts "eco: no net changed, the routes stand"
}
while {[llength $rerouted] > 0 && [set pin [route_once]] ne ""} {
  incr round
  set name [string map {\\ {}} $pin]
  set inst_name [string range $name 0 [string last / $name]-1]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name for the pin without access ($pin)"
  }
  if {$round > 4} {
    set cleared 0
    foreach net [$block getNets] {
      if {[routable $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: round $round, $pin still without access; the wires of all $cleared signal nets removed"
    if {$round > 5} {
      error "eco: $pin has no access point even with every signal wire removed"
    }
    continue
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [routable $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: round $round, $pin had no access point; the wires of $cleared nets on [$inst getName] removed"
}

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set markers 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set handle [open $reports/5_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers router violations after $round repeated rounds"
if {$markers > 0} {
  error "eco: $markers router violations, see $reports/5_eco_drc.rpt"
}
report_design_area

write_db $build/5_eco.odb
