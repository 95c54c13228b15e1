# SPARE CELLS
# Spares keep their inputs on a tie cell of their own cluster and their
# outputs open, so a metal-only revision can take any of them. Every spare but
# the flops is kept from the place stage on; the flops are kept once the tree
# is built, since the tree builder stops on a kept sink (ODB-0370).

proc spare_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Makes one cluster of spares in two rows about (x, y) in um. A flop's clock
# goes to clock_net, or stays open where that is empty.
proc spare_cluster {cluster cells x y clock_net} {
  global spare_prefix spare_tie spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height 0.27

  # The net must not take the tie's name, since a SPEF reader takes a node of
  # a net named like an instance for a pin of that instance (STA-1652)
  set tie_name ${spare_prefix}${cluster}_tie
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] $tie_name]
  set tie_net [spare_net $block ${tie_name}_net]
  [$tie findITerm L] connect $tie_net
  set made [list $tie]

  foreach {kind master count} $cells {
    for {set index 0} {$index < $count} {incr index} {
      set name ${spare_prefix}${cluster}_${kind}[expr {$count > 1 ? "_$index" : ""}]
      set cell_master [$db findMaster $master]
      if {$cell_master eq "NULL"} {
        error "spares: no master $master"
      }
      set inst [odb::dbInst_create $block $cell_master $name]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          if {$clock_net ne ""} {
            $term connect $clock_net
          }
        } else {
          $term connect $tie_net
        }
      }
      lappend made $inst
    }
  }
  if {[llength [$tie_net getITerms]] - 1 > $spare_tie_fanout} {
    error "spares: $tie_name ties [expr {[llength [$tie_net getITerms]] - 1}] inputs, over $spare_tie_fanout"
  }

  # Two rows of about equal width, centred on the point
  set width 0.0
  foreach inst $made {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set start [expr {$x - $width / 4.0}]
  set cursor $start
  set row 0
  foreach inst $made {
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$row == 0 && $cursor + $cell_width > $start + $width / 2.0 + 0.3} {
      set row 1
      set cursor $start
    }
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $cell_width}]
  }
  return $made
}

# Net of a group's clock mux output, where the group's flops hang before the
# tree is built
proc group_clock_net {group} {
  set mux [[ord::get_db_block] findInst u_clk_mux${group}.u_mux]
  if {$mux eq "NULL"} {
    error "spares: no clock mux for group $group"
  }
  return [[$mux findITerm Y] getNet]
}

# LEAF NETS OF THE TREE
# The nets that a tree buffer drives, with no buffer, inverter or clock gate
# among their loads and no clock gate above them, each with its group and its
# driver's place. A spare flop hangs on one of these once the tree is built.
proc ungated_leaf_nets {} {
  set leaf_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|ICG|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    set above $net
    while {$leaf && $above ne "NULL" && [$above getFirstOutput] ne "NULL"} {
      set cell [[$above getFirstOutput] getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set leaf 0
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set above [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
    if {$leaf} {
      lappend leaf_nets [list $net [clock_group $net] {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaf_nets
}

# The leaf net of the group whose driver is nearest to (x, y) in database
# units, and that distance; an empty net where the group has none
proc nearest_leaf_net {leaf_nets group x y} {
  set best ""
  set best_distance 0
  foreach entry $leaf_nets {
    lassign $entry net net_group net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$net_group == $group && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# GENERAL CLUSTERS
# Planned over the globally placed logic by scripts/spare_plan.py, which also
# picks each cluster flop's group
proc place_spare_clusters {plan_dir} {
  global spare_cluster_cells spare_distance_um spare_margin_um
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  file mkdir $plan_dir
  set placement [open $plan_dir/spare_placement.txt w]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [scan_cell_kind $inst]
    if {$kind eq "macro"} {
      puts $placement [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      continue
    }
    if {$kind eq "physical"} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $placement [format "cell %.3f %.3f" $x $y]
    if {$kind in {scan_flop flop}} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
      if {$group >= 0} {
        puts $placement [format "flop %.3f %.3f %d" $x $y $group]
      }
    }
  }
  set core [$block getCoreArea]

  # The stitch stage puts a buffer at every port's pin, inside the core edge
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    puts $placement [format "cell %.3f %.3f" $x $y]
  }
  puts $placement [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  close $placement

  puts [exec python3 scripts/spare_plan.py $plan_dir/spare_placement.txt $plan_dir/spare_plan.txt \
    --distance $spare_distance_um --margin $spare_margin_um]
  set clusters 0
  set cells 0
  set plan [open $plan_dir/spare_plan.txt]
  while {[gets $plan line] >= 0} {
    lassign $line index x y group
    set made [spare_cluster [format c%02d $index] $spare_cluster_cells $x $y [group_clock_net $group]]
    incr clusters
    incr cells [llength $made]
  }
  close $plan
  puts "spares: $clusters general clusters, $cells cells"
}

# MACRO CLOCK GATES
# The gates whose clock output reaches a macro clock pin through buffers
proc reaches_macro {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[scan_cell_kind $inst] in {buffer inverter} && [reaches_macro [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_cell_kind $inst] eq "clock_gate" && [reaches_macro [[$inst findITerm GCLK] getNet] 0]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

proc place_gate_spares {} {
  global spare_gate_cells
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  set cells 0
  foreach gate [macro_clock_gates] {
    set box [$gate getBBox]
    set x [expr {[$box xMax] / double($dbu) + 1.0}]
    set y [expr {[$box yMin] / double($dbu)}]
    set made [spare_cluster [format g%02d $index] $spare_gate_cells $x $y ""]
    puts "spares: [format g%02d $index] beside [string map {\\ {}} [$gate getName]]"
    incr index
    incr cells [llength $made]
  }
  puts "spares: $index gate clusters, $cells cells"
}

# SCAN ENABLE TREE
# One spare beside the worst-slew load of each of the scan_en nets of highest
# slew, where a rerouted or extended scan_en branch would need a new buffer.
# The tree runs from the port through buffers and inverters, and through the
# secure entry's shift cell on to every SE.
proc scan_enable_nets {} {
  global scan_enable_port scan_shift_cell
  set block [ord::get_db_block]
  set shift_cell [$block findInst $scan_shift_cell]
  if {$shift_cell eq "NULL"} {
    error "no cell $scan_shift_cell"
  }
  set queue [list [$block findNet $scan_enable_port]]
  set nets {}
  set shift_reached 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $nets} {
      continue
    }
    lappend nets $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {$inst eq $shift_cell} {
        set shift_reached 1
      }
      if {[scan_cell_kind $inst] in {buffer inverter} || $inst eq $shift_cell} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {!$shift_reached} {
    error "$scan_enable_port does not reach $scan_shift_cell through buffers and inverters"
  }
  return $nets
}

proc place_scan_enable_spares {} {
  global spare_scan_enable_cells spare_scan_enable_nets
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ranked {}
  foreach net [scan_enable_nets] {
    set worst 0.0
    set worst_inst ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_inst $inst
      }
    }
    if {$worst_inst ne ""} {
      lappend ranked [list $worst $worst_inst [$net getName]]
    }
  }
  set index 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$spare_scan_enable_nets - 1}]] {
    lassign $entry slew inst net
    set box [$inst getBBox]
    set name [format s%02d $index]
    spare_cluster $name $spare_scan_enable_cells [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMin] / double($dbu)}] ""
    puts [format "spares: %s beside %s on %s, slew %.1f ps" $name [string map {\\ {}} [$inst getName]] $net $slew]
    incr index
  }
  keep_spares 1
}

# Keeps the spares, the flops only once the tree is built. global_connect
# skips kept cells, so it runs first.
proc keep_spares {with_flops} {
  global spare_prefix
  global_connect
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name] && ($with_flops || ![string match ${spare_prefix}*_flop* $name])} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spares: $kept spare cells kept"
}
