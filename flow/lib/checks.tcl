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
