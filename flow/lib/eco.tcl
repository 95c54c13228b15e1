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
set eco_setup_margin_ps 7
set eco_hold_margin_ps 7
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
  if {[string match ${::spare_prefix}* [$inst getName]]} {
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
  # The delay cells are barred by the platform's pattern for small drives but
  # free for repair, as in the tree and route stages
  set free [string match HB*xp67_* $other]
  foreach pattern $::dont_use_except {
    if {[string match $pattern $other]} {
      set free 1
    }
  }
  foreach pattern $dont_use {
    if {[string match $pattern $other] && !$free} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

# The timer follows a master swap in the database. Each cell's first master
# is kept for the shift check below.
set original [dict create]
proc swap_to {inst master} {
  if {![dict exists $::original $inst]} {
    dict set ::original $inst [[$inst getMaster] getName]
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Worst slack over every corner in ps: max for setup, min for hold. A lockup
# latch's D pin reads a setup slack of 0 while it borrows, so the worst setup
# slack of the whole design is 0 whatever a swap does, and a floor taken from
# it let the clock rounds below take flip-flop setup down to 0: in run 26 the
# spread round's faster leaf buffer under st_merge_valid_reg took
# st_merge_slot[0]_reg from over 7 ps to 4.7 ps at SS. Setup is therefore the
# worst of the flip-flop and macro endpoints, lockup latches left out.
proc worst {kind} {
  if {$kind eq "min"} {
    return [expr {double([sta::format_time [sta::worst_slack_cmd min] 4])}]
  }
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack \
      -group_path_count 64 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![string match u_lockup* [get_full_name [get_property $path_end endpoint]]]} {
      return [expr {double([get_property $path_end slack])}]
    }
  }
  error "eco: no flip-flop or macro setup endpoint among the 64 worst of each path group"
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
  # swap changes, so latch endpoints are left out of the setup round. Their
  # hold is mended: run 14's route stage left the scan_in paths into them at
  # up to -10 ps at FF in func on the global routes, and no delay cell could
  # go in front of a pin that reads no setup room.
  set ends {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {$kind eq "max" && [string match u_lockup* [get_full_name $pin]]} {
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

# PORT WINDOW
# Sign-off holds each port register's clock within 5% of the period of the
# mean register arrival, at every corner. Run 13's routed tree put
# u_ks_buffer.entry_data[715]_reg 46.2 ps after the mean at SS against
# 44.4 ps, where the tree stage had it at +9.0 ps on placement parasitics:
# routed, the clock nets of the keystream buffer's gated entries carried up to
# 90% more capacitance than the estimate, and the whole branch arrived up to
# 54 ps later against the mean. A port register within a few picoseconds of
# the window's edge has the clock buffers on its path, from its leaf upwards,
# swapped one at a time to the faster twin when late or the slower when early.
# A swap stays if the register comes nearer the mean, no more port registers
# stand near the edge than before, and setup and hold keep their floors.
# The window's edge is kept 6 ps away, so that the port registers end within
# 40 ps of the mean
set eco_port_edge_ps 6

# Swaps stay within three levels of the leaf. On run 14's routed design the
# round took the root of group 0's register subtree to SLVT for one lockup
# latch, which moved hundreds of registers and took hold at SS from 21.5 to
# 1.6 ps.
set eco_port_levels 3

# Mean register arrival at each corner, as the sign-off command takes it: all
# flops and latches on the clock
proc register_means {} {
  set sums [dict create ss 0.0 tt 0.0 ff 0.0]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set times [pin_arrival [$iterm getName /]]
    foreach corner {ss tt ff} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $times $corner]}]
    }
    incr count
  }
  set means [dict create]
  foreach corner {ss tt ff} {
    dict set means $corner [expr {[dict get $sums $corner] / $count}]
  }
  return $means
}

# A register's offset from the mean at the corner where it is largest
proc port_offset {name means} {
  set times [pin_arrival $name]
  set worst 0.0
  foreach corner {ss tt ff} {
    set offset [expr {[dict get $times $corner] - [dict get $means $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc port_offsets {pins means} {
  set offsets [dict create]
  foreach name $pins {
    dict set offsets $name [port_offset $name $means]
  }
  return $offsets
}

proc count_beyond {offsets limit} {
  set count 0
  dict for {name offset} $offsets {
    if {abs($offset) > $limit} {
      incr count
    }
  }
  return $count
}

# Buffers and inverters above a register's clock pin, from the leaf upwards,
# up to the first clock gate, mux or port
proc clock_path_cells {inst} {
  set cells {}
  # Macros have clock pins of other names, and their hold is mended on the
  # data path alone
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
      break
    }
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

proc port_window_round {} {
  global port_register_window_pct eco_port_edge_ps eco_port_levels eco_setup_margin_ps eco_hold_margin_ps
  set window [expr {$port_register_window_pct / 100.0 * [get_property [get_clocks clk] period]}]
  set limit [expr {$window - $eco_port_edge_ps}]
  set pins [dict keys [port_register_clock_pins]]
  set means [register_means]
  set offsets [port_offsets $pins $means]
  set near [count_beyond $offsets $limit]
  puts [format "eco: %d port registers, %d beyond %.1f ps of the mean (window %.1f ps)" [llength $pins] $near $limit $window]
  set swaps 0
  dict for {name offset} $offsets {
    if {abs($offset) <= $limit} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [string last / $name]-1]]
    set step [expr {$offset > 0 ? 1 : -1}]
    set setup_floor [expr {min([worst max], $eco_setup_margin_ps)}]
    set hold_floor [expr {min([worst min], $eco_hold_margin_ps)}]
    set start $offset
    foreach cell [lrange [clock_path_cells $inst] 0 [expr {$eco_port_levels - 1}]] {
      set old [[$cell getMaster] getName]
      set new [twin $cell $step]
      if {$new eq ""} {
        continue
      }
      swap_to $cell $new
      set now [port_offset $name $means]
      set others [port_offsets $pins $means]
      if {abs($now) < abs($offset) && [count_beyond $others $limit] <= $near &&
          [worst max] >= $setup_floor && [worst min] >= $hold_floor} {
        set offset $now
        set near [count_beyond $others $limit]
        incr swaps
        puts [format "eco: port register %s, %s %s -> %s, offset %+.1f ps" [string map {\\ {}} $name] [string map {\\ {}} [$cell getName]] $old $new $now]
        if {abs($offset) <= $limit} {
          break
        }
      } else {
        swap_to $cell $old
      }
    }
    puts [format "eco: port register %s from %+.1f to %+.1f ps" [string map {\\ {}} $name] $start $offset]
  }
  set means [register_means]
  set offsets [port_offsets $pins $means]
  puts [format "eco: after the port round, %d port registers beyond %.1f ps and %d beyond the window, %d swaps" \
    [count_beyond $offsets $limit] $limit [count_beyond $offsets $window] $swaps]
}

port_window_round
corner_slacks "eco: port window"

# HOLD BY THE CLOCK
# A hold miss that the rounds above leave has the clock buffers above its
# register swapped one at a time to their faster twins, from the leaf
# upwards, so that the register is clocked earlier. A swap stays if the
# endpoint gains, setup and hold keep their floors and no more port registers
# stand near the window's edge. Run 14's route stage left the scan_in paths
# into the lockup latches at up to -10 ps at FF on global routes: each path is
# a delay cell already at its slowest threshold and an input buffer, and the
# latches were clocked about 40 ps after the mean at FF.
# Two levels from the leaf: each swap higher up moves hundreds of registers,
# and the incremental timing after it made the round take most of an hour on
# run 14's routed design with the 7 ps margin
set eco_clock_levels 2

# Port registers below one clock cell: a swap moves only these against the
# mean, so only they are counted near the window's edge
proc ports_below {cell port_set} {
  set pins {}
  set queue [list [[$cell findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # The tree builder's dummy loads drive no net
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[dict exists $port_set [$iterm getName /]]} {
        lappend pins [$iterm getName /]
      }
    }
  }
  return $pins
}

proc clock_hold_round {} {
  global eco_hold_margin_ps eco_setup_margin_ps eco_port_edge_ps port_register_window_pct eco_clock_levels
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps -group_path_count 500 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  set window [expr {$port_register_window_pct / 100.0 * [get_property [get_clocks clk] period]}]
  set limit [expr {$window - $eco_port_edge_ps}]
  set port_set [port_register_clock_pins]
  set means [register_means]
  set swaps 0
  foreach name $names {
    set pin [sta::find_pin $name]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    set start [get_property $pin slack_min]
    foreach cell [lrange [clock_path_cells [$db_pin getInst]] 0 [expr {$eco_clock_levels - 1}]] {
      set before [get_property $pin slack_min]
      if {$before >= $eco_hold_margin_ps} {
        break
      }
      set old [[$cell getMaster] getName]
      set new [twin $cell 1]
      if {$new eq ""} {
        continue
      }
      set setup_floor [expr {min([worst max], $eco_setup_margin_ps)}]
      set hold_floor [expr {min([worst min], $eco_hold_margin_ps)}]
      set local_ports [ports_below $cell $port_set]
      set local_near [count_beyond [port_offsets $local_ports $means] $limit]
      swap_to $cell $new
      if {[get_property $pin slack_min] > $before + 0.2 && [worst max] >= $setup_floor &&
          [worst min] >= $hold_floor && [count_beyond [port_offsets $local_ports $means] $limit] <= $local_near} {
        incr swaps
      } else {
        swap_to $cell $old
      }
    }
    puts [format "eco: hold at %s from %.1f to %.1f ps by its clock" $name $start [get_property $pin slack_min]]
  }
  puts "eco: [llength $names] hold endpoints under $eco_hold_margin_ps ps, $swaps clock buffers took faster twins"
}

clock_hold_round
corner_slacks "eco: hold by the clock"

# CLOCK SPREAD
# Run 14's routed groups spread over 99 to 113 ps at SS, most of it in a few
# late leaf nets. A register more than eco_spread_half_ps from its group's
# mean at SS has the clock buffers above it, from the leaf upwards, swapped
# one at a time to the faster twin when late and the slower when early. A
# swap stays if the register comes nearer the mean, no register below the
# swapped buffer leaves the band, setup and hold keep their floors and no
# more port registers stand near the window's edge.
set eco_spread_half_ps 44
set eco_spread_levels 2
# Run 15's group 1 kept a register 48.6 ps after its mean, whose leaf buffer
# and parent were already at SLVT, and ended at 90.6 ps of spread against the
# 90 ps that the block holds. A group still wider than this after the round
# gets a second one whose early edge follows its latest register, so that the
# early registers are brought later instead.
set eco_spread_target_ps 88

# Register clock pins by group, from each mux down through buffers and gates
proc group_clock_pins {} {
  global group_muxes
  set block [ord::get_db_block]
  set groups [dict create]
  foreach mux $group_muxes {
    set pins {}
    set queue [list [[[$block findInst $mux] findITerm Y] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
          lappend pins [$iterm getName /]
        }
      }
    }
    dict set groups $mux $pins
  }
  return $groups
}

# Register clock pins below one clock cell
proc pins_below {cell} {
  set pins {}
  set queue [list [[$cell findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # The tree builder's dummy loads drive no net
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        lappend pins [$iterm getName /]
      }
    }
  }
  return $pins
}

proc ss_arrival {name} {
  return [dict get [pin_arrival $name] ss]
}

proc spread_report {groups label} {
  set result [dict create]
  dict for {mux pins} $groups {
    set times [lmap name $pins {ss_arrival $name}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "eco: %s %s at SS mean %.1f, from %.1f to %.1f ps, spread %.1f ps" $label $mux $mean $low $high [expr {$high - $low}]]
    dict set result $mux [list $mean [lmap name $pins time $times {list $name $time}]]
  }
  return $result
}

proc spread_round {{bounds {}}} {
  global eco_spread_half_ps eco_spread_levels eco_setup_margin_ps eco_hold_margin_ps eco_port_edge_ps port_register_window_pct
  global eco_clock_slew_ps
  set groups [group_clock_pins]
  set state [spread_report $groups "before the spread round,"]
  set window [expr {$port_register_window_pct / 100.0 * [get_property [get_clocks clk] period]}]
  set limit [expr {$window - $eco_port_edge_ps}]
  set port_set [port_register_clock_pins]
  set means [register_means]
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  dict for {mux entry} $state {
    lassign $entry mean times
    # Offsets from the group's mean that the round accepts, early and late
    set low [expr {-$eco_spread_half_ps}]
    set high $eco_spread_half_ps
    if {[dict exists $bounds $mux]} {
      lassign [dict get $bounds $mux] low high
    }
    set outliers {}
    foreach pair $times {
      lassign $pair name time
      if {$time - $mean > $high || $time - $mean < $low} {
        lappend outliers [list $name [expr {$time - $mean}]]
      }
    }
    foreach pair [lsort -real -decreasing -index 1 [lmap item $outliers {list [lindex $item 0] [expr {abs([lindex $item 1])}]}]] {
      set name [lindex $pair 0]
      set offset [expr {[ss_arrival $name] - $mean}]
      if {$offset <= $high && $offset >= $low} {
        continue
      }
      set step [expr {$offset > 0 ? 1 : -1}]
      set inst [$block findInst [string range $name 0 [string last / $name]-1]]
      foreach cell [lrange [clock_path_cells $inst] 0 [expr {$eco_spread_levels - 1}]] {
        if {[dict exists $tried $cell]} {
          continue
        }
        set new [twin $cell $step]
        if {$new eq ""} {
          continue
        }
        set below [pins_below $cell]
        set inside {}
        foreach other $below {
          set other_offset [expr {[ss_arrival $other] - $mean}]
          if {$other_offset <= $high && $other_offset >= $low} {
            lappend inside $other
          }
        }
        set old [[$cell getMaster] getName]
        set setup_floor [expr {min([worst max], $eco_setup_margin_ps)}]
        set hold_floor [expr {min([worst min], $eco_hold_margin_ps)}]
        set local_ports {}
        foreach other $below {
          if {[dict exists $port_set $other]} {
            lappend local_ports $other
          }
        }
        set local_near [count_beyond [port_offsets $local_ports $means] $limit]
        set slew_before [tcl::mathfunc::max 0.0 {*}[lmap other $below {tt_slew $other}]]
        swap_to $cell $new
        set now [expr {[ss_arrival $name] - $mean}]
        set kept [expr {$offset > 0 ? $now < $offset - 0.5 : $now > $offset + 0.5}]
        foreach other $inside {
          set other_offset [expr {[ss_arrival $other] - $mean}]
          if {$kept && ($other_offset > $high || $other_offset < $low)} {
            set kept 0
          }
        }
        if {$kept} {
          set slew_after [tcl::mathfunc::max 0.0 {*}[lmap other $below {tt_slew $other}]]
          set kept [expr {$slew_after <= max($eco_clock_slew_ps, $slew_before)}]
        }
        if {$kept && [worst max] >= $setup_floor && [worst min] >= $hold_floor &&
            [count_beyond [port_offsets $local_ports $means] $limit] <= $local_near} {
          incr swaps
          puts [format "eco: spread %s, %s %s -> %s, offset %+.1f -> %+.1f ps" [string map {\\ {}} $name] \
            [string map {\\ {}} [$cell getName]] $old $new $offset $now]
          set offset $now
          if {$offset <= $high && $offset >= $low} {
            break
          }
        } else {
          swap_to $cell $old
          dict set tried $cell 1
        }
      }
    }
  }
  set after [spread_report $groups "after the spread round,"]
  puts "eco: $swaps clock buffers swapped for the spread"
  return $after
}

# Bounds for a second round: each group still wider than the target keeps
# its latest register where it is and brings its early ones within the target
# of it, and the late edge comes within the target of the earliest
proc spread_bounds {state} {
  global eco_spread_target_ps eco_spread_half_ps
  set bounds [dict create]
  dict for {mux entry} $state {
    lassign $entry mean times
    set offsets [lmap pair $times {expr {[lindex $pair 1] - $mean}}]
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    if {$late - $early > $eco_spread_target_ps} {
      dict set bounds $mux [list [expr {max(-$eco_spread_half_ps, $late - $eco_spread_target_ps)}] \
        [expr {min($eco_spread_half_ps, $early + $eco_spread_target_ps)}]]
      puts [format "eco: %s spreads %.1f ps, over %.1f: second round from %+.1f to %+.1f ps" $mux \
        [expr {$late - $early}] $eco_spread_target_ps {*}[dict get $bounds $mux]]
    }
  }
  return $bounds
}

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps of slew at TT, which the
# slew round leaves to the tree. Run 18's routed tree left hash_valid_reg,
# which the builder hung on an upper net of group 0, at 60.064 ps. The clock
# buffer that drives a register clock pin over the margin takes its faster
# twin, and keeps it if the pin's slew falls and setup and hold keep their
# floors. The round runs ahead of the spread round: run 18 ran it after, and
# its swap of clkbuf_2_1_0 to SLVT clocked hash_valid_reg 9.8 ps earlier and
# left group 0 at 97.5 ps of spread, over the 90 ps that the block holds. The
# spread round then keeps no swap that takes a clock pin below it over the
# same slew.
set eco_clock_slew_ps 58.0

proc tt_slew {name} {
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set value [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene tt]] max 0 3]
    if {![string is double -strict $value]} {
      error "eco: the slew of $name at TT reads '$value'"
    }
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

proc clock_slew_round {} {
  global eco_clock_slew_ps eco_hold_margin_ps eco_setup_margin_ps
  set hold_floor [expr {min([worst min], $eco_hold_margin_ps)}]
  set setup_floor [expr {min([worst max], $eco_setup_margin_ps)}]
  set drivers [dict create]
  dict for {mux pins} [group_clock_pins] {
    foreach name $pins {
      set slew [tt_slew $name]
      if {$slew <= $eco_clock_slew_ps} {
        continue
      }
      set net [sta::sta_to_db_net [[sta::find_pin $name] net]]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict lappend drivers [$driver getInst] $name
      }
    }
  }
  set swaps 0
  dict for {inst names} $drivers {
    set old [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $old -> stem flavour]} {
      puts "eco: clock pin slew at [lindex $names 0], driver [$inst getName] ($old) has no faster twin"
      continue
    }
    set new ${stem}[expr {$flavour eq "R" ? "L" : "SL"}]
    set before [tcl::mathfunc::max {*}[lmap name $names {tt_slew $name}]]
    swap_to $inst $new
    set after [tcl::mathfunc::max {*}[lmap name $names {tt_slew $name}]]
    if {$after < $before && [worst min] >= $hold_floor && [worst max] >= $setup_floor} {
      incr swaps
      dict set ::swapped $inst 1
      puts [format "eco: clock pin slew at %s from %.1f to %.1f ps at TT, %s %s -> %s" \
        [string map {\\ {}} [lindex $names 0]] $before $after [string map {\\ {}} [$inst getName]] $old $new]
    } else {
      swap_to $inst $old
      puts [format "eco: clock pin slew at %s (%.1f ps at TT), %s %s -> %s left undone" \
        [string map {\\ {}} [lindex $names 0]] $before [string map {\\ {}} [$inst getName]] $old $new]
    }
  }
  return [list [dict size $drivers] $swaps]
}

lassign [clock_slew_round] clock_slew_drivers clock_slew_swaps
puts "eco: $clock_slew_drivers clock buffers drive a register clock pin over $eco_clock_slew_ps ps at TT, $clock_slew_swaps took faster twins"
corner_slacks "eco: clock pin slew"

set bounds [spread_bounds [spread_round]]
if {[dict size $bounds] > 0} {
  spread_bounds [spread_round $bounds]
}
corner_slacks "eco: spread"

# SLEW
# Sign-off holds every pin's slew under the library's limit at every corner,
# and the rounds above do not weigh it. Run 13's sign-off found hold13144, an
# HB4xp67 that the route stage's hold repair had put in front of
# u_aes.current_nonce[88]_reg/D, driving 328.1 ps at SS against 320. The
# driver of each net whose slew comes within the margin of its limit takes
# its faster twin, which drives harder on the same footprint. A swap stays if
# the net's slew falls and hold keeps its floor.
set eco_slew_margin_pct 3
set eco_slew_count 200

# Data nets are held under this slew at every corner as well, well inside the
# library's 320 ps at SS
set eco_slew_target_ps 285

# Pins nearest their slew limit at every corner: a list of pin, limit and
# slew in ps. The report is read line by line, and a line it cannot place
# stops the stage.
proc slew_pins {} {
  global eco_slew_count
  set pins {}
  foreach corner {ss tt ff} {
    # The report's body is run in the helper's own scope, so its values go in as a list
    with_output_to_variable text [list report_check_types -max_slew -max_count $eco_slew_count -scenes $corner -no_line_splits]
    set rows 0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^(max slew|Pin|-+|Scene\s.*|Corner\s.*)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin scene limit slew slack]} {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
          error "eco: unparsed line of the slew report: $line"
        }
      }
      lappend pins [list $pin $limit $slew]
      incr rows
    }
    if {$rows == 0} {
      error "eco: the slew report at $corner lists no pin"
    }
  }
  return $pins
}

# Worst slew of one pin over the corners in ps, read from the same report
# restricted to the pin's net
proc pin_slew {name} {
  set pin [sta::find_pin $name]
  set net [get_full_name [$pin net]]
  set worst ""
  foreach corner {ss tt ff} {
    with_output_to_variable text [list report_check_types -max_slew -max_count 1000 -scenes $corner -net [get_nets $net] -no_line_splits]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> other limit slew slack] && $other eq $name} {
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  if {$worst eq ""} {
    error "eco: the slew report names no pin $name"
  }
  return $worst
}

proc slew_round {} {
  global eco_slew_margin_pct eco_slew_target_ps eco_hold_margin_ps
  set floor [expr {min([worst min], $eco_hold_margin_ps)}]
  set drivers [dict create]
  foreach entry [slew_pins] {
    lassign $entry name limit slew
    if {$slew <= min($limit * (1.0 - $eco_slew_margin_pct / 100.0), $eco_slew_target_ps)} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict set drivers [$driver getInst] [list $name $slew]
  }
  set swaps 0
  dict for {inst entry} $drivers {
    lassign $entry name slew
    if {[dict exists $::clock_cells $inst]} {
      puts "eco: slew at $name, driven by clock cell [$inst getName], left"
      continue
    }
    set old [[$inst getMaster] getName]
    set new [twin $inst 1]
    if {$new eq ""} {
      puts "eco: slew at $name ([format %.1f $slew] ps), driver [$inst getName] ($old) has no faster twin"
      continue
    }
    set before [pin_slew $name]
    swap_to $inst $new
    set after [pin_slew $name]
    if {$after < $before && [worst min] >= $floor} {
      incr swaps
      dict set ::swapped $inst 1
      puts "eco: slew at $name from [format %.1f $before] to [format %.1f $after] ps, [$inst getName] $old -> $new"
    } else {
      swap_to $inst $old
      puts "eco: slew at $name ([format %.1f $before] ps), [$inst getName] $old -> $new left undone"
    }
  }
  return [list [dict size $drivers] $swaps]
}

lassign [slew_round] slew_drivers slew_swaps
puts "eco: $slew_drivers drivers within $eco_slew_margin_pct% of a slew limit, $slew_swaps took faster twins"
corner_slacks "eco: slew"

# SHIFT HOLD
# The swaps above are judged in the functional constraints, and the trees are
# shared with shift: clocking u_lockup2_5 earlier for the port window or func
# hold takes the same time off shift hold from it to its chain head, and run
# 12 lost 46.5 ps of shift hold so. The swapped design is timed in the shift
# constraints at SS and FF, one session a corner, and every swap on a shift
# hold path under the margin (its data cells and the clock buffers above both
# of its registers) is undone. Shift hold under the floor after that stops
# the stage.
set eco_shift_margin_ps 7
set eco_shift_floor_ps 5

proc shift_paths {label} {
  global build eco_shift_margin_ps
  write_db $build/5_eco_shift.odb
  set sessions {}
  foreach corner {ss ff} {
    set data $build/reports/5_eco_shift_${label}_$corner.data
    file delete $data
    set ::env(ECO_SHIFT_DB) $build/5_eco_shift.odb
    set ::env(ECO_SHIFT_SPEF) $build/5_route.spef
    set ::env(ECO_SHIFT_CORNER) $corner
    set ::env(ECO_SHIFT_MARGIN) $eco_shift_margin_ps
    set ::env(ECO_SHIFT_DATA) $data
    set log $build/logs/5_eco_shift_${label}_$corner.log
    if {[catch {exec openroad -no_init -exit $::env(FLOW_DIR)/eco_shift.tcl >& $log} message] || ![file readable $data]} {
      error "eco: the shift session at $corner failed, see $log"
    }
    lappend sessions [list $corner $data]
  }
  set worst [dict create]
  set paths {}
  foreach entry $sessions {
    lassign $entry corner data
    set handle [open $data]
    foreach line [split [read $handle] "\n"] {
      if {$line eq ""} {
        continue
      }
      switch -- [lindex $line 0] {
        worst { dict set worst $corner [lindex $line 1] }
        path { lappend paths [list $corner {*}[lrange $line 1 end]] }
        default { error "eco: unparsed line in $data: $line" }
      }
    }
    close $handle
    if {![dict exists $worst $corner]} {
      error "eco: $data gives no worst shift hold"
    }
  }
  foreach corner {ss ff} {
    puts [format "eco: %s shift hold at %s %s ps, %d paths under %g ps" $label $corner \
      [dict get $worst $corner] [llength [lsearch -all -index 0 $paths $corner]] $eco_shift_margin_ps]
  }
  return [list $worst $paths]
}

lassign [shift_paths swapped] shift_worst shift_list
set undone 0
set block [ord::get_db_block]
foreach path $shift_list {
  lassign $path corner slack start end cells
  set suspects {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend suspects $inst
    }
  }
  foreach name [list $start $end] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend suspects {*}[clock_path_cells $inst]
    }
  }
  foreach inst $suspects {
    if {[dict exists $original $inst] && [[$inst getMaster] getName] ne [dict get $original $inst]} {
      puts "eco: shift hold $slack ps at $corner into [string map {\\ {}} $end]: [$inst getName] back to [dict get $original $inst]"
      swap_to $inst [dict get $original $inst]
      incr undone
    }
  }
}
puts "eco: $undone swaps undone for shift hold"
if {$undone > 0} {
  lassign [shift_paths undone] shift_worst shift_list
}
file delete $build/5_eco_shift.odb
corner_slacks "eco: shift check"
foreach corner {ss ff} {
  if {[dict get $shift_worst $corner] < $eco_shift_floor_ps} {
    error "eco: shift hold at $corner is [dict get $shift_worst $corner] ps, under $eco_shift_floor_ps ps"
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
