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
# keystream head, hold -11.6 ps at FF behind m_axis_tready). This stage times
# the routed design on its extracted parasitics and mends what is left by
# threshold swaps alone: a cell becomes its twin of another threshold, with
# the same footprint and pins, so no cell moves and no wire changes.
#
# Two other ways were tried on run 11's routed design and left: repair_timing
# replaces the extracted parasitics with its own estimate as it starts (hold
# at FF read -11.6 ps before a repair that changed nothing and -15.6 ps after
# it, and -11.6 ps again once the SPEF was read anew), so it repairs against
# the wrong wires; and routing the nets of inserted cells again took the
# router over 50 minutes through its first passes with hundreds of
# violations, and was stopped.

# MARGINS
# Run 11's extraction agreed with sign-off within 1 ps, and no wire changes
# here, so the margins are small
set eco_setup_margin_ps 3
set eco_hold_margin_ps 2
set eco_rounds 8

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

# THRESHOLD TWINS
# The kit names a cell's flavour by its suffix (_R, _L, _SL), fastest last.
# Sequential cells, clock gates, the clock tree and the cells barred from
# repair are left alone.
set vt_order {R L SL}
proc twin {inst step} {
  global vt_order dont_use
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  # A scan flop may take a slower twin for hold, which only slows its clock
  # to output; latches, clock gates and plain flops are left alone
  if {[regexp {^(DFF|DLL|DHL|ICG)} $name] || ([string match SDF* $name] && $step > 0)} {
    return ""
  }
  set index [expr {[lsearch $vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set other $stem[lindex $vt_order $index]
  foreach pattern $dont_use {
    if {[string match $pattern $other]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

# The timer follows a master swap in the database
proc swap_to {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Worst slack over every corner in ps: max for setup, min for hold
proc worst {kind} {
  return [expr {double([sta::format_time [sta::worst_slack_cmd $kind] 4])}]
}

# The cells of a path end's data path, its registers included, the clock
# network left out
proc path_cells {path_end} {
  set cells {}
  set block [ord::get_db_block]
  foreach point [get_property $path_end points] {
    set ref [get_property $point pin]
    if {[catch {sta::sta_to_db_pin $ref} pin] || $pin eq "NULL" || $pin eq ""} {
      continue
    }
    set inst [$pin getInst]
    if {[$pin getSigType] eq "CLOCK" || [[$pin getNet] getSigType] eq "CLOCK"} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# One round for one kind of check: each failing endpoint's worst path is
# walked from the endpoint back, and each of its cells is tried at its twin.
# A swap stays if it improves the endpoint and keeps the other kind of check
# at or above its floor (its margin, or its value before the round where that
# is lower). Setup takes the faster twin, hold the slower.
proc mend {kind margin other_margin} {
  set step [expr {$kind eq "max" ? 1 : -1}]
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set floor [expr {min([worst $other], $other_margin)}]
  # The path ends go stale at the first swap, so their cells are read first.
  # A lockup latch's D pin reads a setup slack of 0 while it borrows, which no
  # swap changes, so latch endpoints are left out.
  set ends {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {[string match u_lockup* [get_full_name $pin]]} {
      continue
    }
    lappend ends [list $pin [lreverse [path_cells $path_end]]]
  }
  set swaps 0
  set tried [dict create]
  set key [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
  foreach entry $ends {
    lassign $entry pin cells
    foreach inst $cells {
      set slack [get_property $pin $key]
      if {$slack >= $margin} {
        break
      }
      # A cell that one kind of check moved is not moved back by the other
      if {[dict exists $tried $inst] || [dict exists $::clock_cells $inst] ||
          ([dict exists $::swapped $inst] && [dict get $::swapped $inst] != $step)} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [twin $inst $step]
      if {$new eq ""} {
        continue
      }
      swap_to $inst $new
      if {[get_property $pin $key] > $slack + 0.2 && [worst $other] >= $floor} {
        incr swaps
        dict set ::swapped $inst $step
      } else {
        swap_to $inst $old
        dict set tried $inst 1
      }
    }
  }
  return [list [llength $ends] $swaps]
}

# The clock network keeps its cells as built
set clock_cells [dict create]
foreach inst [clock_network_cells] {
  dict set clock_cells $inst 1
}
set swapped [dict create]
for {set round 0} {$round < $eco_rounds} {incr round} {
  lassign [mend max $eco_setup_margin_ps $eco_hold_margin_ps] setup_ends setup_swaps
  lassign [mend min $eco_hold_margin_ps $eco_setup_margin_ps] hold_ends hold_swaps
  puts [format "eco: round %d, %d setup endpoints under %g ps took %d faster twins, %d hold endpoints under %g ps took %d slower twins" \
    $round $setup_ends $eco_setup_margin_ps $setup_swaps $hold_ends $eco_hold_margin_ps $hold_swaps]
  corner_slacks "eco: round $round"
  if {$setup_swaps + $hold_swaps == 0} {
    break
  }
}

# RECORD
set changed 0
set handle [open $reports/5_eco_swaps.txt w]
set original [odb::dbDatabase_create]
odb::read_db $original $build/5_route.odb
set before_block [[$original getChip] getBlock]
foreach inst [$block getInsts] {
  set old [$before_block findInst [$inst getName]]
  if {$old eq "NULL"} {
    error "eco: [$inst getName] is not in the routed database"
  }
  if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
    puts $handle [format "%-50s %-28s -> %s" [string map {\\ {}} [$inst getName]] [[$old getMaster] getName] [[$inst getMaster] getName]]
    incr changed
  }
}
close $handle
if {[llength [$block getInsts]] != [llength [$before_block getInsts]]} {
  error "eco: the cell count changed"
}
puts "eco: $changed cells swapped to another threshold, no cell added, moved or removed, no wire changed"

report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/5_eco_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/5_eco_hold.rpt
corner_slacks "eco: after"

write_db $build/5_eco.odb
