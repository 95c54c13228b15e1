set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/txsec"}]
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/txsec/3_place.odb"}]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr failures
  }
}

proc listed {problems} {
  return [expr {[llength $problems] ? "; [join $problems {, }]" : ""}]
}

proc guarded {name script} {
  if {[catch {uplevel 1 $script} message]} {
    report $name 0 "cannot be judged: $message"
  }
}

if {[catch {source $block_dir/setup.tcl} message]} {
  puts "check settings: FAIL cannot read $block_dir/setup.tcl: $message"
  exit 1
}
if {![file readable $odb_path] || [catch {read_db $odb_path} message]} {
  puts "check database: FAIL cannot read $odb_path"
  exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# UTILISATION AND OUTLINE
guarded utilisation {
  set used 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilisation [expr {$used / $core_area}]
  # The routed design must sit at the target, since the outline is sized from
  # it. Before the tree and repair, the design only has to fit under it.
  if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    set fits [expr {abs($utilisation - $target_utilisation) <= 0.01}]
    set rule "within 1 point of"
  } else {
    set fits [expr {$utilisation <= $target_utilisation + 0.005}]
    set rule "at most half a point over"
  }
  report utilisation [expr {$unplaced == 0 && $fits}] \
    [format "%.1f%% of the core (cells, taps and macros, fill left out), %s %.0f%%, %d unplaced" \
      [expr {100 * $utilisation}] $rule [expr {100 * $target_utilisation}] $unplaced]
}
guarded outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report outline [expr {abs($ratio - $outline_ratio) < 0.01}] [format "die %.2f x %.2f um, %.3f:1" \
    [microns [$die dx]] [microns [$die dy]] $ratio]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
guarded keepout {
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
      set gap [microns $gap]
      if {$gap < 0 || ($gap > 0 && $gap < $macro_edge_keepout)} {
        lappend bad [format "%s %.3f um" [$inst getName] $gap]
      }
    }
  }
  report keepout [expr {[llength $macros] == 11 && [llength $bad] == 0}] \
    "[llength $macros] macros, flush or at least $macro_edge_keepout um from the core edge[listed $bad]"
}

# A macro's pins are on its west edge in R0
proc pin_edge {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
proc upright {inst} {
  return [expr {[$inst getOrient] in {R0 MY}}]
}
proc find_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  return $inst
}
proc west {inst} { return [[$inst getBBox] xMin] }
proc east {inst} { return [[$inst getBBox] xMax] }

guarded orientation {
  set problems {}
  foreach bank {0 1 2 3} {
    set rk($bank) [find_macro u_aes.u_bank$bank.u_ram]
    if {![upright $rk($bank)]} {
      lappend problems "bank $bank is flipped vertically"
    }
    if {[[$rk($bank) getBBox] yMax] != [$core yMax]} {
      lappend problems "bank $bank is off the north edge"
    }
  }
  # unit 0 between banks 1 and 3, unit 1 between banks 0 and 2
  foreach {west_bank east_bank} {1 3 0 2} {
    if {!([east $rk($west_bank)] < [west $rk($east_bank)] && [pin_edge $rk($west_bank)] eq "east" && [pin_edge $rk($east_bank)] eq "west")} {
      lappend problems "banks $west_bank and $east_bank do not face each other"
    }
  }
  if {[east $rk(3)] != [west $rk(0)]} {
    lappend problems "banks 3 and 0 are not back to back"
  }
  foreach name {u_in_fifo.u_ram_even.u_rf u_in_fifo.u_ram_odd.u_rf u_pn.u_store.u_rf} {
    set inst [find_macro $name]
    if {[pin_edge $inst] ne "east" || [east $inst] > [west $rk(1)]} {
      lappend problems "$name is not in the west facing east"
    }
  }
  set egress {}
  foreach inst $macros {
    if {[string match u_egress.* [$inst getName]]} {
      lappend egress $inst
    }
  }
  if {[llength $egress] != 4} {
    error "expected four egress macros, found [llength $egress]"
  }
  set columns [lsort -integer -unique [lmap inst $egress {west $inst}]]
  if {[llength $columns] != 2} {
    lappend problems "egress macros are not in two columns"
  } else {
    foreach inst $egress {
      set column [expr {[west $inst] == [lindex $columns 0] ? "west" : "east"}]
      if {[west $inst] < [east $rk(2)]} {
        lappend problems "[$inst getName] is not east of the round-key banks"
      }
      if {[pin_edge $inst] ne $column} {
        lappend problems "[$inst getName] in the $column column faces [pin_edge $inst]"
      }
      if {$column eq "east" && [microns [expr {[$core xMax] - [east $inst]}]] < $macro_edge_keepout} {
        lappend problems "[$inst getName] is closer than $macro_edge_keepout um to the east edge"
      }
    }
  }
  report orientation [expr {[llength $problems] == 0}] "banks, FIFO, PN store and egress columns[listed $problems]"
}

# PIN SIDES
proc pin_side {bterm} {
  set core [[ord::get_db_block] getDieArea]
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
    }
  }
  if {!$placed} {
    return [list none 0 0 none]
  }
  set distances [list [expr {$x - [$core xMin]}] west [expr {[$core xMax] - $x}] east \
                      [expr {$y - [$core yMin]}] south [expr {[$core yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return [list $side $x $y $layer]
}
guarded pins {
  set problems {}
  set counts [dict create west 0 east 0 south 0]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_side $bterm] side x y layer
    switch -glob -- $name {
      s_axis_* { set wanted west }
      m_axis_* { set wanted east }
      default { set wanted south }
    }
    if {$side ne $wanted} {
      lappend problems "$name on the $side edge"
    } else {
      dict incr counts $side
    }
    if {$name in {clk rst_n scan_clk scan_mode scan_en} && abs($x - $middle) > 0.1 * [$die dx]} {
      lappend problems [format "%s %.1f um from the middle of the south edge" $name [microns [expr {$x - $middle}]]]
    }
  }
  report pins [expr {[llength $problems] == 0}] "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south][listed $problems]"
}

# ROUTING LAYERS
guarded layers {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set problems {}
  foreach setting [list $signal_layers $clock_layers] {
    set highest [lindex [split $setting -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top} {
      lappend problems "flow routes up to $highest"
    }
  }
  foreach bterm [$block getBTerms] {
    lassign [pin_side $bterm] side x y layer
    if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $top && [$bterm getSigType] ni {POWER GROUND}} {
      lappend problems "pin [$bterm getName] on $layer"
    }
  }
  foreach swire_net [$block getNets] {
    if {[$swire_net getSigType] ni {POWER GROUND} && [llength [$swire_net getSWires]] > 0} {
      lappend problems "signal net [$swire_net getName] has special wires"
    }
  }
  report layers [expr {[llength $problems] == 0}] "signals on $signal_layers, clocks on $clock_layers, top signal layer $top_signal_layer[listed $problems]"
}

# SCAN CHAINS
# A chain runs from scan_in[i] through port buffers, lockup latches, scan
# flops (SI to QN), hold buffers and its scan_out gate to scan_out[i]. From each net the search
# goes through buffers breadth first, because a flop's output also feeds
# functional buffers, and takes the nearest scan input, latch or port.
proc chain_step {net target} {
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0 && [dict size $visited] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $target] >= 0} {
      return [list end NULL]
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list latch [[$inst findITerm Q] getNet]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set scan_out_gate [string match {g_scan_out*.u_gate.u_and} [string map {\\ {}} [$inst getName]]]
      if {([regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $scan_out_gate) && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list none NULL]
}

guarded chains {
  set scan_flops 0
  set open_inputs 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
      }
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set target [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $target eq "NULL"} {
      error "no scan_in or scan_out port for chain $chain"
    }
    set net [$port getNet]
    set length 0
    set complete 0
    while {$net ne "NULL"} {
      lassign [chain_step $net [$target getName]] kind net
      if {$kind eq "end"} {
        set complete [expr {$length > 0}]
        break
      }
      if {$kind eq "flop"} {
        incr length
      }
    }
    if {$complete} {
      lappend lengths $length
    }
  }
  set balanced 0
  if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set balanced [expr {$longest <= 1.05 * $shortest}]
    set spread "lengths $shortest to $longest"
  } else {
    set spread "no lengths"
  }
  report chains [expr {[llength $lengths] == $scan_chains && $balanced && $open_inputs == 0}] \
    "[llength $lengths] of $scan_chains chains stitched, $spread, $scan_flops scan flops of which $open_inputs have an open SI"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
