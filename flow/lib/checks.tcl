# CONSTRAINTS
# OpenSTA only warns when a name in the SDC matches nothing, so the warnings
# are caught and turned into a failure
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $path: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched > 0} {
    error "constraints: $unmatched names in $path match nothing"
  }
}

# Scan inputs stay open until the chains are stitched, so an SI pin with no
# net is the only unconstrained endpoint allowed
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set open_scan_inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
    }
  }
  set problems 0
  set open_inputs 0
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![string match "*unconstrained endpoint*" $section]} {
        puts "constraints: $section"
        incr problems
      }
      continue
    }
    if {![string match "*unconstrained endpoint*" $section] || [string trim $line] eq ""} {
      continue
    }
    set pin [string map {\\ {}} [string trim $line]]
    if {[dict exists $open_scan_inputs $pin]} {
      incr open_inputs
      continue
    }
    puts "constraints: unconstrained endpoint $pin"
    incr problems
  }
  if {$problems > 0} {
    error "constraints: check_setup found $problems problems"
  }
  puts "constraints: check_setup clean apart from $open_inputs open scan inputs"
}

# SUPPLIES
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "supply: $unconnected supply pins unconnected"
  }
}

# LOCKUP LATCH INPUTS AND OUTPUTS
# A lockup latch borrows, so its D pin reads a setup slack of 0, and setup
# repair with a margin strips the hold cells ahead of it. Those cells are kept
# while setup is repaired, and so are the delay cells after it: in run 12 the
# repair on global routes, which times the functional mode only, removed the
# shift stage's delay cell between u_lockup3_0 and its chain's first flop,
# and shift hold there missed by 46.5 ps at SS.
proc lockup_inputs {} {
  set cells {}
  set pins [get_pins -quiet u_lockup*.u_latch/D]
  if {[llength $pins] > 0} {
    foreach cell [get_fanin -to $pins -flat -only_cells] {
      set name [get_full_name $cell]
      if {$name ne "" && ![string match u_lockup* $name]} {
        lappend cells $cell
      }
    }
  }
  # After the latch: the buffers and delay cells from its Q up to the next
  # register, followed in the database
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_lockup*.u_latch [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend cells [get_cells [$load getName]]
          lappend queue [[$load findITerm Y] getNet]
        }
      }
    }
  }
  return $cells
}

proc repair_setup_around_lockups {margin} {
  set held [lockup_inputs]
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  repair_timing -setup -setup_margin $margin -verbose
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
  puts "repair: [llength $held] cells ahead of the lockup latches kept through setup repair"
}

# CLOCK NETWORK CELLS
# repair_timing swaps the threshold of clock buffers for setup: in run 12's
# tree stage it took group 1's root buffers and balance buffers from LVT to
# SLVT, which made the group 26 ps early at TT and put four port registers
# outside the window (up to 74.5 ps at SS). The buffers, inverters and delay
# cells of the clock network are therefore kept through every repair after
# the tree. They are found from the clock ports through buffers, inverters,
# delay cells, clock gates (by their gated output) and the group muxes.
proc clock_network_cells {} {
  global group_muxes
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  set cells {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend cells $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string map {\\ {}} [$inst getName]] in $group_muxes} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $cells]
}

# Marks the clock network cells kept and returns those that were not kept
# before, for release_cells
proc keep_clock_network {} {
  set marked {}
  foreach inst [clock_network_cells] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
  puts "repair: [llength $marked] clock network cells kept"
  return $marked
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
}

# HOLD LEFTOVERS
# Hold repair leaves a few checks (RSZ-0064). Each gets one delay cell per
# round in front of the pin nearest its endpoint whose setup slack has room:
# the endpoint itself where it can, else a pin further back on the hold path.
# Run 13's m_axis_tready paths ended on flops whose D pins kept only 12 to
# 30 ps of setup slack, from their registered inputs, so no delay could go in
# front of them; the AO22 select pins that only the port reaches had far
# more. The route stage's repair left them at -23.6 ps at FF.
# before, after and estimate are scripts run at global level around each
# round's edits and ahead of each round's timing.
proc hold_leftovers {label margin before after estimate} {
  global hold_cells hold_cell lockup_setup_room_ps
  for {set round 0} {$round < 4} {incr round} {
    uplevel #0 $estimate
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    # Reading a slack can update the timing, and path ends go stale then, so
    # every path's pins are read first
    set paths {}
    foreach path_end $ends {
      set pins {}
      foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
      }
      lappend paths [list [string match u_lockup* [get_full_name [get_property $path_end endpoint]]] [lreverse $pins]]
    }
    set targets [dict create]
    set stuck 0
    foreach entry $paths {
      lassign $entry lockup pins
      set target ""
      foreach pin $pins {
        if {[get_property $pin direction] ne "input" || [catch {sta::sta_to_db_pin $pin} db_pin] ||
            $db_pin eq "NULL" || $db_pin eq "" || [$db_pin getSigType] eq "CLOCK" ||
            [[$db_pin getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack eq "INF"} {
          set setup_slack 1e9
        }
        # A lockup latch's D pin takes the longest cell down to its own room;
        # elsewhere the longest cell whose room the setup slack exceeds
        if {$lockup} {
          if {$setup_slack > $lockup_setup_room_ps} {
            set target [list $pin $hold_cell]
          }
        } else {
          foreach candidate $hold_cells {
            lassign $candidate cell room
            if {$setup_slack > $room} {
              set target [list $pin $cell]
              break
            }
          }
        }
        if {$target ne ""} {
          break
        }
      }
      if {$target eq ""} {
        incr stuck
      } else {
        dict set targets [get_full_name [lindex $target 0]] $target
      }
    }
    if {[dict size $targets] > 0} {
      uplevel #0 $before
      dict for {name target} $targets {
        lassign $target pin cell
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_delay
      }
      uplevel #0 $after
    }
    puts "$label: hold leftovers round $round, [llength $ends] endpoints under $margin ps, [dict size $targets] delay cells, $stuck without room"
    if {[dict size $targets] == 0} {
      break
    }
  }
}

# CLOCK ARRIVALS AND PORT REGISTERS
# Arrival of a clock pin in ps (by its database name), midway between early and late, per corner
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no pin $name"
  }
  # Arrivals are read only from up-to-date timing. A register's active edge
  # is taken, as sign-off takes it: run 14's lockup latch u_lockup2_5 opens on
  # the falling edge, and sign-off put it 42.7 ps after the mean at SS where
  # its rising edge read under 38.4 ps.
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found [::clock_arrival::at_vertex $vertex $edge]
  set times {}
  dict for {clock corners} $found {
    dict for {corner seconds} $corners {
      dict set times $corner [expr {$seconds * 1e12}]
    }
  }
  return $times
}

# Registers on port paths, as a dict keyed by their clock pins. Ports held by
# case analysis carry no path and are left out. The search runs through logic
# up to the first register or macro, and a register reached at its clock pin
# (through a clock mux) is no port register. Asynchronous inputs have no port
# budget, so their synchronisers are left out too.
proc port_register_clock_pins {} {
  global asynchronous_inputs
  set block [ord::get_db_block]
  set clock_pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set port [sta::find_pin [$bterm getName]]
    if {$net eq "NULL" || [sta::pin_sim_logic_value $port] in {0 1} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$bterm getName] in $asynchronous_inputs} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq ($input ? "INPUT" : "OUTPUT")} {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
              dict set clock_pins [$inst getName]/CLK 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
              continue
            }
            if {[$other getIoType] eq ($input ? "OUTPUT" : "INPUT")} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return $clock_pins
}
