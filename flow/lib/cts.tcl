source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/spares.tcl
source scripts/scan_trace.tcl
read_db $::env(CTS_INPUT)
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

# CONSTRAINTS
read_constraints $::env(SDC_FILE)

# CLOCK TREE PROCEDURES
# A group's tree is followed from its mux through buffers and clock gates. The
# nets that no clock gate can stop are the ones that macros may hang on. Dummy
# loads of the tree builder drive no net.
proc group_tree {mux} {
  set root [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
  set free_nets {}
  set nets {}
  set sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    if {!$gated} {
      lappend free_nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $free_nets $nets $sinks]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Mean register arrival of one group at one corner
proc group_mean {mux corner} {
  set values {}
  foreach iterm [lindex [group_tree $mux] 2] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend values [dict get [pin_arrival [$iterm getName /]] $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register arrivals by group: count, mean, lowest and highest per corner
proc clock_summary {label} {
  global group_muxes corners reports
  set handle [open $reports/4_cts_clock_$label.txt w]
  set all {}
  foreach mux $group_muxes {
    set registers {}
    foreach iterm [lindex [group_tree $mux] 2] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    foreach corner $corners {
      set values($mux,$corner) {}
    }
    foreach iterm $registers {
      set times [pin_arrival [$iterm getName /]]
      foreach corner $corners {
        if {[dict exists $times $corner]} {
          lappend values($mux,$corner) [dict get $times $corner]
          lappend all_values($corner) [dict get $times $corner]
        }
      }
    }
    foreach corner $corners {
      set list $values($mux,$corner)
      set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
      dict set all $mux $corner $mean
      set line [format "%-18s %-3s registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" $mux $corner \
        [llength $list] $mean [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
      puts $handle $line
      puts "clock: $label $line"
    }
  }
  foreach corner $corners {
    set list $all_values($corner)
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    dict set all all $corner $mean
    set line [format "%-18s %-3s registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" all $corner \
      [llength $list] $mean [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
    puts $handle $line
    puts "clock: $label $line"
  }
  close $handle
  return $all
}

# Registers on port paths (checks.tcl) against the mean arrival of all
# registers
proc port_registers {label means {share 1.0}} {
  global reports corners port_register_window_pct
  set window [expr {$share * $port_register_window_pct / 100.0 * [get_property [get_clocks clk] period]}]
  set clock_pins [port_register_clock_pins]
  set handle [open $reports/4_cts_port_registers_$label.txt w]
  set outside {}
  foreach name [dict keys $clock_pins] {
    set times [pin_arrival $name]
    set line [format "%-50s" [plain_name $name]]
    set worst 0.0
    foreach corner $corners {
      set offset [expr {[dict get $times $corner] - [dict get $means all $corner]}]
      append line [format "  %s %+6.1f" $corner $offset]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    puts $handle $line
    if {abs($worst) > $window} {
      lappend outside $name $worst
      puts "clock: $label port register outside [format %.1f $window] ps: $line"
    }
  }
  close $handle
  puts "clock: $label [dict size $clock_pins] port registers, [expr {[llength $outside] / 2}] outside the window"
  return $outside
}

# Clock slew at TT on every pin of the group trees and the mux inputs
proc clock_slew {label} {
  global group_muxes reports
  set pins {}
  foreach mux $group_muxes {
    foreach pin {A1 B1} {
      lappend pins [[[[ord::get_db_block] findInst $mux] findITerm $pin] getName /]
    }
    foreach net [lindex [group_tree $mux] 1] {
      foreach iterm [$net getITerms] {
        lappend pins [$iterm getName /]
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set handle [open $reports/4_cts_clock_slew_$label.txt w]
  foreach name $pins {
    with_output_to_variable text [list report_slews -scenes tt -digits 1 [sta::find_pin $name]]
    set slew 0.0
    foreach pair [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
      foreach value [split $pair :] {
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > 60.0} {
      incr over
      puts $handle [format "%-50s %6.1f ps" [plain_name $name] $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [plain_name $name]
    }
  }
  close $handle
  puts [format "clock: %s slew at TT %.1f ps at worst (%s), %d of %d pins over 60 ps" $label $worst $worst_pin $over [llength $pins]]
}

# Worst setup and hold slack and setup TNS at the slow and fast corners
proc corner_slacks {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %s TNS %s, hold WNS %s TNS %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# before the registers, so their clock pins are taken off before the tree.
# A macro clock pin behind its own clock gate is taken off by the gate's clock
# pin, and its arrival is still measured at the macro.
set macro_hangs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $macro_clock_pins} {
      continue
    }
    set hung $iterm
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set hung [[$driver getInst] findITerm CLK]
      set net [$hung getNet]
    }
    set group ""
    foreach mux $group_muxes {
      if {[[[$block findInst $mux] findITerm Y] getNet] eq $net} {
        set group $mux
      }
    }
    if {$group eq ""} {
      error "clock: [$hung getName /] is on [$net getName], which no group mux drives"
    }
    lappend macro_hangs [list $hung $group $iterm]
    $hung disconnect
  }
}
puts "clock: [llength $macro_hangs] macro clock pins taken off the tree"

# CLOCK TREE
# The tree builder reconnects the clock pins of kept cells (the synchroniser
# flops, the group muxes) and stops at a dont_touch instance, so the mark is
# lifted for the tree alone
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}

# CLOCK GATES
# A gate drives its tree's root buffer over tens of microns, so the RTL's
# ICGx1 is taken up to ICGx2 before the tree is built
set strong_gate [[ord::get_db] findMaster $gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $strong_gate
    incr gates
  }
}
detailed_placement
puts "clock: $gates clock gates taken to [$strong_gate getName]"

# GROUP MUXES
# Run 15's clock path by stage gave the RTL's AO22x1 (RVT) 38.3 ps at SS in
# every group, and its slow edge cost the first trunk buffer a few more; the
# stronger SLVT mux takes about 22 ps off both together in the kit's tables
# (47.2 against 24.8 ps into a BUFx12 at SS). The muxes are fixed at the
# south edge, so each is freed, legalised in its wider footprint and fixed
# again.
set mux_master [[ord::get_db] findMaster $group_mux_cell]
set resized_muxes {}
foreach mux $group_muxes {
  set inst [$block findInst $mux]
  if {$inst eq "NULL" || $mux_master eq "NULL"} {
    error "clock: no group mux $mux or no master $group_mux_cell"
  }
  set status [$inst getPlacementStatus]
  set kept_mux [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst swapMaster $mux_master
  $inst setDoNotTouch $kept_mux
  lappend resized_muxes [list $inst $status]
}
detailed_placement
foreach entry $resized_muxes {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
puts "clock: [llength $resized_muxes] group muxes taken to $group_mux_cell"

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
foreach inst $kept {
  $inst setDoNotTouch 1
}

# SPARE FLOPS
# A spare cluster far from its group's registers leaves its flop a stray sink,
# which the builder hangs on an upper net of the tree with a long wire (run
# 18's first tree stage: 158 ps of slew at TT behind spare_c24_flop). Each
# spare flop goes to the nearest leaf net of its own group that no clock gate
# drives instead.
set leaf_nets [ungated_leaf_nets]
set rehung 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}*_flop* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set group [clock_group [$clock getNet]]
  lassign [$inst getLocation] x y
  set best [lindex [nearest_leaf_net $leaf_nets $group $x $y] 0]
  if {$best eq ""} {
    error "clock: no leaf net of group $group for [$inst getName]"
  }
  if {$best ne [$clock getNet]} {
    $clock disconnect
    $clock connect $best
    incr rehung
  }
}
puts "clock: $rehung spare flops moved to the nearest leaf of their group"

# STRAY REGISTERS
# The builder also leaves a few registers straight on a net that drives more
# tree buffers. Run 20's tree had four: hash_valid_reg and egress_open_reg on
# group 0's second level, one each in groups 2 and 3. Such a register sees an
# upper net's long wire and no leaf buffer: after the ECO stage's threshold
# swaps, run 20's hash_valid_reg was 53.6 ps ahead of its group's mean at SS,
# which set group 0's spread at 92.5 ps. Each such register on a net that no
# clock gate drives goes to the nearest leaf net of its group, as the spare
# flops do; one behind a clock gate would leave its gate and stays.
proc clock_net_gated {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}
set strays {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set drives_tree 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|HB|CKINV)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        set drives_tree 1
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  # Nets ahead of the group muxes (the builder's buffers on the clk port
  # net, taken off below) belong to no group, and their loads are the muxes
  if {$drives_tree && [clock_group $net] >= 0} {
    foreach iterm $registers {
      lappend strays [list $iterm $net]
    }
  }
}
set rehung 0
foreach entry $strays {
  lassign $entry iterm net
  set inst [$iterm getInst]
  if {[clock_net_gated $net]} {
    puts "clock: stray register [plain_name [$inst getName]] stays on [plain_name [$net getName]], behind a clock gate"
    continue
  }
  set group [clock_group $net]
  lassign [$inst getLocation] x y
  lassign [nearest_leaf_net $leaf_nets $group $x $y] best distance
  if {$best eq ""} {
    error "clock: no leaf net of group $group for [$inst getName]"
  }
  set kept_cell [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $best
  $inst setDoNotTouch $kept_cell
  incr rehung
  puts [format "clock: stray register %s of group %d moved from %s to %s, driver %.1f um away" \
    [plain_name [$inst getName]] $group [plain_name [$net getName]] [plain_name [$best getName]] \
    [expr {double($distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
puts "clock: $rehung of [llength $strays] stray registers moved to the nearest leaf of their group"

# CLOCK PORT NET
# The tree builder balances the groups ahead of their muxes, with buffers on
# the clk net that the shift clock bypasses: run 14 had four BUFx12 there for
# group 0 alone, and two levels of port buffers, about 57 ps at SS. The muxes
# sit beside the port, so the port drives them directly and the groups are
# balanced after their muxes, where both modes see it.
set removed_port_buffers 0
set port_net [[$block findBTerm clk] getNet]
set changed 1
while {$changed} {
  set changed 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach load [$output_net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
      }
    }
    odb::dbInst_destroy $inst
    foreach load $loads {
      set load_inst [$load getInst]
      set kept_load [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $load disconnect
      $load connect $port_net
      $load_inst setDoNotTouch $kept_load
    }
    odb::dbNet_destroy $output_net
    incr removed_port_buffers
    set changed 1
    break
  }
}
puts "clock: $removed_port_buffers buffers taken off the clk port net"

# One buffer stays between the port and the muxes: run 15 had the port drive
# them directly, which sign-off's electrical check refuses
set mux_pins {}
set kept_muxes {}
set x 0
set y 0
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  lappend mux_pins [sta::find_pin [$iterm getName /]]
  lassign [$inst getLocation] mux_x mux_y
  incr x $mux_x
  incr y $mux_y
  if {[$inst isDoNotTouch]} {
    lappend kept_muxes $inst
    $inst setDoNotTouch 0
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell $clk_port_buffer -load_pins $mux_pins -buffer_name clk_port_buffer \
  -net_name clk_port_net -location [list [expr {double($x) / [llength $mux_pins] / $dbu}] [expr {double($y) / [llength $mux_pins] / $dbu}]]
foreach inst $kept_muxes {
  $inst setDoNotTouch 1
}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set buffer_net [[[$iterm getInst] findITerm Y] getNet]
    $buffer_net setSigType CLOCK
    $buffer_net setNonDefaultRule [$port_net getNonDefaultRule]
  }
}
puts "clock: [llength $mux_pins] group mux inputs behind one $clk_port_buffer at the clk port"

# The scan_clk port drove group 0's mux and the delay line's first cell
# directly. One buffer ahead of both keeps the stagger, since every group's
# shift clock passes it.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_pins {}
set kept_loads {}
set x 0
set y 0
foreach iterm [$scan_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  lappend scan_pins [sta::find_pin [$iterm getName /]]
  lassign [$inst getLocation] load_x load_y
  incr x $load_x
  incr y $load_y
  if {[$inst isDoNotTouch]} {
    lappend kept_loads $inst
    $inst setDoNotTouch 0
  }
}
insert_buffer -buffer_cell $clk_port_buffer -load_pins $scan_pins -buffer_name scan_clk_port_buffer \
  -net_name scan_clk_port_net -location [list [expr {double($x) / [llength $scan_pins] / $dbu}] [expr {double($y) / [llength $scan_pins] / $dbu}]]
foreach inst $kept_loads {
  $inst setDoNotTouch 1
}
foreach iterm [$scan_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set buffer_net [[[$iterm getInst] findITerm Y] getNet]
    $buffer_net setSigType CLOCK
    if {[$scan_net getNonDefaultRule] ne "NULL"} {
      $buffer_net setNonDefaultRule [$scan_net getNonDefaultRule]
    }
  }
}
puts "clock: [llength $scan_pins] scan_clk loads behind one $clk_port_buffer at the scan_clk port"

# GROUP TRUNKS
# Run 14's group 3 mux, an AO22x1, drove 100 um of wire to its root buffer:
# 133 ps and 303.6 ps of slew at SS. Each mux now drives a strong buffer
# beside it, and a long way to the root gets repeaters along the line.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_count 0
foreach mux $group_muxes {
  set mux_inst [$block findInst $mux]
  set root_net [[$mux_inst findITerm Y] getNet]
  set rule [$root_net getNonDefaultRule]
  set pins {}
  set x 0
  set y 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lappend pins [sta::find_pin [$iterm getName /]]
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {double($x) / [llength $pins] / $dbu}]
  set y [expr {double($y) / [llength $pins] / $dbu}]
  lassign [$mux_inst getLocation] mux_x mux_y
  set mux_x [expr {double($mux_x) / $dbu}]
  set mux_y [expr {double($mux_y) / $dbu}]
  set hops [expr {max(1, int(ceil((abs($x - $mux_x) + abs($y - $mux_y)) / $trunk_step_um)))}]
  regexp {mux(\d)} $mux -> group
  for {set hop [expr {$hops - 1}]} {$hop >= 0} {incr hop -1} {
    set share [expr {double($hop) / $hops}]
    insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -buffer_name trunk${group}_$hop \
      -net_name trunk${group}_${hop}_net \
      -location [list [expr {$mux_x + ($x - $mux_x) * $share}] [expr {$mux_y + ($y - $mux_y) * $share}]]
    set pins {}
    foreach iterm [[[$mux_inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend pins [sta::find_pin [$iterm getName /]]
      }
    }
    incr trunk_count
  }
  foreach inst [$block getInsts] {
    if {![string match trunk${group}_* [$inst getName]]} {
      continue
    }
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      $net setSigType CLOCK
      if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
      }
    }
  }
  puts [format "clock: group %d trunk of %d buffers over %.1f um to (%.1f, %.1f)" $group $hops \
    [expr {abs($x - $mux_x) + abs($y - $mux_y)}] $x $y]
}
detailed_placement
puts "clock: $trunk_count trunk buffers"

# LEAF BUFFERS
# In the gated trees the builder leaves some leaf buffers tens of microns from
# their registers, which breaks 60 ps of clock slew. Each such leaf buffer
# moves to the middle of its registers, with the dummy loads that it drives.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sinks {}
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {![regexp {^(BUF|INV|ICG|HB)} [[$load getMaster] getName]]} {
      lappend sinks $load
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach load $sinks {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) > $leaf_distance_um * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    foreach moving [list $inst {*}$dummies] {
      $moving setLocation $x $y
      $moving setPlacementStatus PLACED
    }
    incr moved_leaves
  }
}
detailed_placement
puts "clock: $moved_leaves leaf buffers moved to their registers"

# WIDE LEAVES
# Behind a clock gate with few registers the builder can hang registers up to
# 95 um apart on one leaf net: run 11's late nonce bits read 111 ps of clock
# slew at TT there, against 60. The registers of such a net are halved along
# the longer side of their box until each part spans at most leaf_span_um
# (half perimeter), and each part gets a clock buffer at its middle.
proc split_sinks {sinks limit} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_nets 0
set split_buffers 0
set replaced_leaves 0
set wide {}
foreach mux $group_muxes {
  foreach net [lindex [group_tree $mux] 1] {
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set parts [split_sinks $sinks [expr {$leaf_span_um * $dbu}]]
    if {[llength $parts] > 1} {
      lappend wide $net $parts
    }
  }
}
foreach {net parts} $wide {
  set created {}
  foreach part $parts {
    set pins {}
    set kept_cells {}
    set x 0
    set y 0
    foreach sink $part {
      lassign $sink iterm sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      lappend pins [sta::find_pin [$iterm getName /]]
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        lappend kept_cells $inst
        $inst setDoNotTouch 0
      }
    }
    set x [expr {double($x) / [llength $part] / $dbu}]
    set y [expr {double($y) / [llength $part] / $dbu}]
    insert_buffer -buffer_cell $leaf_split_buffer -load_pins $pins -buffer_name leaf_split \
      -net_name leaf_split_net -location [list $x $y]
    foreach inst $kept_cells {
      $inst setDoNotTouch 1
    }
    lappend created [[[[lindex $part 0 0] getNet] getFirstOutput] getInst]
    incr split_buffers
  }
  incr split_nets

  # The split buffers would add a level below the leaf buffer, and in run 14
  # the registers behind them were the latest of groups 0 and 1 (up to 72 ps
  # after the mean at SS). Where the leaf buffer drives nothing else, the
  # split buffers take its place on its input net and it is removed.
  set leaf [$net getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$leaf getInst]
  set parent [[$leaf findITerm A] getNet]
  set others 0
  set splits {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {$load in $created} {
      lappend splits $iterm
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      incr others
    }
  }
  if {$others > 0} {
    continue
  }
  foreach iterm $splits {
    $iterm disconnect
    $iterm connect $parent
  }
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  incr replaced_leaves
}
detailed_placement
puts "clock: $split_nets wide leaf nets split, $split_buffers leaf buffers added, $replaced_leaves leaf buffers replaced by them"

# LONG TREE NETS
# The builder can hang a load far from its driver on an upper net of the
# tree: run 25's clknet_3_6__leaf_clk3_regs ran from its BUFx12 at x = 39 um
# to two leaf buffers 100 and 109 um away, and read 157.1 ps of slew at SS
# after routing, against 150. On each net of the builder's buffers, the loads
# more than tree_reach_um from the driver get repeaters every trunk_step_um
# on the line to their middle, as the group trunks do.
set long_nets 0
set long_repeaters 0
set long {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] from_x from_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $from_x) + abs($y - $from_y) > $tree_reach_um * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    lappend long $inst $far
  }
}
foreach {inst far} $long {
  set net [[$inst findITerm Y] getNet]
  set rule [$net getNonDefaultRule]
  set net_name [$net getName]
  set pins {}
  set kept_cells {}
  set x 0
  set y 0
  foreach iterm $far {
    lappend pins [sta::find_pin [$iterm getName /]]
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept_cells [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set load_count [llength $far]
  set x [expr {double($x) / [llength $far] / $dbu}]
  set y [expr {double($y) / [llength $far] / $dbu}]
  lassign [$inst getLocation] from_x from_y
  set from_x [expr {double($from_x) / $dbu}]
  set from_y [expr {double($from_y) / $dbu}]
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set hops [expr {max(2, int(ceil($distance / $trunk_step_um)))}]
  set repeaters {}
  for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
    set share [expr {double($hop) / $hops}]
    insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -buffer_name long_repeater \
      -net_name long_repeater_net \
      -location [list [expr {$from_x + ($x - $from_x) * $share}] [expr {$from_y + ($y - $from_y) * $share}]]
    set repeater [[[[lindex $far 0] getNet] getFirstOutput] getInst]
    set pins [list [sta::find_pin [[$repeater findITerm A] getName /]]]
    set far [list [$repeater findITerm A]]
    lappend repeaters $repeater
    incr long_repeaters
  }
  foreach kept_cell $kept_cells {
    $kept_cell setDoNotTouch 1
  }
  foreach repeater $repeaters {
    foreach pin {A Y} {
      set repeater_net [[$repeater findITerm $pin] getNet]
      $repeater_net setSigType CLOCK
      if {$rule ne "NULL"} {
        $repeater_net setNonDefaultRule $rule
      }
    }
  }
  incr long_nets
  puts [format "clock: %s, %d loads %.1f um away (their middle), %d repeaters" $net_name \
    $load_count $distance [llength $repeaters]]
}
detailed_placement
puts "clock: $long_nets long tree nets, $long_repeaters repeaters"

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
write_db $build/4_1_tree.odb
set arrivals [clock_summary tree]

# GROUP TRUNK ENDS
# The group balance and the macro branches both start at the end of each
# group's trunk
proc trunk_end {mux} {
  set net [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match trunk* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

# MACRO HANGING
# A macro clock pin loads the tree like fifty register pins, so each macro
# gets a clock buffer of its own beside its pins for each group that clocks
# it, on a branch of its own (below)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set measured [dict create]
foreach hang $macro_hangs {
  lassign $hang iterm mux macro_pin
  dict set measured $iterm $macro_pin
}

# Nearest candidate of the group whose driver arrives within 10 ps of the time asked
proc hang_point {mux wanted x y} {
  global candidates
  set best ""
  set best_cost 0
  foreach candidate [dict get $candidates $mux] {
    lassign $candidate net net_x net_y arrival
    set cost [expr {abs($net_x - $x) + abs($net_y - $y) + 1e6 * max(0.0, abs($arrival - $wanted) - 10.0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# MACRO BRANCHES
# Run 15's first tree hung each macro on the tree net whose arrival suited it,
# and the nets early enough lay near the trunk, up to 160 um from the macro:
# eight macro clock pins stayed 20 to 44 ps after their target at FF. Each
# cluster of a group's macros now gets a branch of its own from the end of the
# group's trunk, ahead of the balance buffers: repeaters every trunk_step_um
# to the cluster, a buffer beside each macro, and delay buffers at the
# branch's root until the macros reach their target at FF.
set by_macro [dict create]
foreach hang $macro_hangs {
  lassign $hang iterm mux macro_pin
  dict lappend by_macro [list $mux [[$macro_pin getInst] getName]] $iterm
}
set branches {}
set group_clusters [dict create]
foreach mux $group_muxes {
  set members {}
  dict for {key iterms} $by_macro {
    lassign $key key_mux macro
    if {$key_mux ne $mux} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    lappend members [list $macro $iterms [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  }
  set clusters {}
  foreach member [lsort -integer -index 2 $members] {
    lassign $member macro iterms x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index 0] first_macro first_iterms first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $macro_cluster_um * $dbu} {
        lset clusters $index [concat [lindex $clusters $index] [list $member]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $member]
    }
  }

  dict set group_clusters $mux $clusters
  set source [trunk_end $mux]
  foreach cluster $clusters {
    foreach member $cluster {
      foreach iterm [lindex $member 1] {
        $iterm connect $source
      }
    }
  }
}

# The buffers go in only once every pin is on its net, since insert_buffer
# stops on the parasitics that a reconnection leaves stale
estimate_parasitics -placement
foreach mux $group_muxes {
  if {![dict exists $group_clusters $mux]} {
    continue
  }
  regexp {mux(\d)} $mux -> group
  set source [trunk_end $mux]
  set rule [$source getNonDefaultRule]
  lassign [[[$source getFirstOutput] getInst] getLocation] source_x source_y
  set index 0
  foreach cluster [dict get $group_clusters $mux] {
    set pins {}
    set sum_x 0
    set sum_y 0
    set measured_pins {}
    foreach member $cluster {
      lassign $member macro iterms x y
      foreach iterm $iterms {
        set macro_pin [dict get $measured $iterm]
        lappend measured_pins $macro_pin
        if {$macro_pin eq $iterm} {
          set name [string map {. _ \\ {} [ _ ] _} $macro]_clock$group
          insert_buffer -buffer_cell $macro_buffer -load_pins [list [sta::find_pin [$iterm getName /]]] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          set buffer [[[$iterm getNet] getFirstOutput] getInst]
          lappend pins [sta::find_pin [[$buffer findITerm A] getName /]]
        } else {
          # A clock gate drives its macro pin through a buffer of its own:
          # run 15's second tree had ICGx2 driving the pin directly, with
          # 103 ps of slew at FF
          set box [$macro_pin getBBox]
          set name [string map {. _ \\ {} [ _ ] _} $macro]_[[$macro_pin getMTerm] getName]_clock$group
          insert_buffer -buffer_cell $macro_buffer -load_pins [list [sta::find_pin [$macro_pin getName /]]] \
            -buffer_name $name -net_name ${name}_net \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
          lappend pins [sta::find_pin [$iterm getName /]]
        }
      }
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {double($sum_x) / [llength $cluster] / $dbu}]
    set y [expr {double($sum_y) / [llength $cluster] / $dbu}]
    set from_x [expr {double($source_x) / $dbu}]
    set from_y [expr {double($source_y) / $dbu}]
    set hops [expr {max(1, int(ceil((abs($x - $from_x) + abs($y - $from_y)) / $trunk_step_um)))}]
    for {set hop $hops} {$hop >= 1} {incr hop -1} {
      set share [expr {double($hop) / $hops}]
      insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -buffer_name macro_branch${group}_${index}_$hop \
        -net_name macro_branch${group}_${index}_${hop}_net \
        -location [list [expr {$from_x + ($x - $from_x) * $share}] [expr {$from_y + ($y - $from_y) * $share}]]
      set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      set repeater [[$net getFirstOutput] getInst]
      foreach pin {A Y} {
        set branch_net [[$repeater findITerm $pin] getNet]
        $branch_net setSigType CLOCK
        if {$rule ne "NULL"} {
          $branch_net setNonDefaultRule $rule
        }
      }
      set pins [list [sta::find_pin [[$repeater findITerm A] getName /]]]
    }
    lappend branches [list $mux $index [lindex $pins 0] $measured_pins $hops]
    incr index
  }
}

# GROUP BALANCE
# The groups hold different numbers of registers, gates and macros, so their
# trees differ in depth and load. Delay buffers at the end of each early
# group's trunk, after the macro branches leave it, bring its mean arrival to
# that of the latest group. Run 16's first tree balanced the groups before
# the branches were on their trunks: the branches' load then put groups 0, 2
# and 3 12 to 17 ps after group 1 at TT, and 55 of group 0's port registers
# beyond 85% of the window from the mean of all.
estimate_parasitics -placement
set arrivals [clock_summary branched]
set latest 0.0
foreach mux $group_muxes {
  set latest [expr {max($latest, [dict get $arrivals $mux tt])}]
}
# Takes one buffer out again, its loads back on its input net
proc remove_balance_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach load $loads {
    set load_inst [$load getInst]
    set kept_load [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $load disconnect
    $load connect $input_net
    $load_inst setDoNotTouch $kept_load
  }
  odb::dbNet_destroy $output_net
}

# A balance buffer at the trunk's end drives the wire to the root: run 16's
# first balance after the branches took one BUFx4 for each early group and
# left each 12 to 18 ps after the latest at TT. Each step tries every cell
# of balance_cells, and none at all, and keeps what leaves the group nearest
# the latest.
set inserted 0
foreach mux $group_muxes {
  set deficit [expr {$latest - [dict get $arrivals $mux tt]}]
  set step 0
  while {$deficit > $group_balance_ps} {
    set root_net [trunk_end $mux]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match macro_branch* [[$iterm getInst] getName]] &&
          ![string match macro_delay* [[$iterm getInst] getName]]} {
        lappend loads [sta::find_pin [$iterm getName /]]
      }
    }
    set name [string map {. _} $mux]_delay$step
    insert_buffer -buffer_cell $balance_buffer -load_pins $loads -buffer_name $name
    set buffer [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    set best_cell ""
    set best $deficit
    foreach cell $balance_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set left [expr {$latest - [group_mean $mux tt]}]
      puts [format "clock: %s balance step %d with %s leaves %+.1f ps at TT" $mux $step $cell $left]
      if {abs($left) < abs($best)} {
        set best $left
        set best_cell $cell
      }
    }
    if {$best_cell eq ""} {
      remove_balance_buffer $buffer
      estimate_parasitics -placement
      puts [format "clock: %s balance step %d: no buffer, %+.1f ps at TT" $mux $step $deficit]
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -placement
    set deficit [expr {$latest - [group_mean $mux tt]}]
    puts [format "clock: %s balance step %d keeps %s, %+.1f ps at TT" $mux $step $best_cell $deficit]
    incr step
    incr inserted
    if {$step > 8} {
      error "clock: $mux stays $deficit ps ahead after $step delay buffers"
    }
  }
}
puts "clock: $inserted delay buffers inserted to balance the groups"

set arrivals [clock_summary balanced]

set delays 0
foreach branch $branches {
  lassign $branch mux index root_pin measured_pins hops
  regexp {mux(\d)} $mux -> group
  set target [expr {[dict get $arrivals $mux ff] - $macro_advance_ps}]
  for {set step 0} {$step <= $macro_delay_limit} {incr step} {
    estimate_parasitics -placement
    set times [lmap pin $measured_pins {dict get [pin_arrival [$pin getName /]] ff}]
    set error [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    if {$error >= -$macro_tolerance_ps || $step == $macro_delay_limit} {
      break
    }
    insert_buffer -buffer_cell $balance_buffer -load_pins [list $root_pin] -buffer_name macro_delay${group}_${index}_$step
    set net [[sta::sta_to_db_pin $root_pin] getNet]
    set root_pin [sta::find_pin [[[[$net getFirstOutput] getInst] findITerm A] getName /]]
    incr delays
  }
  puts [format "clock: group %d macro branch %d, %d repeaters, %d delay buffers, %d macro clock pins %+.1f ps from the target at FF" \
    $group $index $hops $step [llength $measured_pins] $error]
}
detailed_placement
puts "clock: [llength $branches] macro branches, $delays delay buffers on them"
set record [open $reports/4_cts_macro_clocks.txt w]
puts $record [format "%-40s %-36s %-28s %8s %8s %8s" pin buffer "tree net" ss ff tt]
estimate_parasitics -placement
set missed {}
foreach hang $macro_hangs {
  lassign $hang iterm mux macro_pin
  set net [$iterm getNet]
  set times [pin_arrival [$macro_pin getName /]]
  set buffer [[$net getFirstOutput] getInst]
  set tap [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set source [[[$tap findITerm A] getNet] getName]
  set target [expr {[dict get $arrivals $mux ff] - $macro_advance_ps}]
  set line [format "%-40s %-36s %-28s %6.1fps %6.1fps %6.1fps  target at FF %6.1fps" [plain_name [$macro_pin getName /]] [plain_name [$buffer getName]] [plain_name $source] \
    [dict get $times ss] [dict get $times ff] [dict get $times tt] $target]
  puts $record $line
  puts "clock: macro $line"
  if {abs([dict get $times ff] - $target) > $macro_limit_ps} {
    lappend missed [plain_name [$macro_pin getName /]]
  }
}
close $record

# Macro inputs need 50 ps of hold at FF, so the macros are hung by their FF
# arrival. One left well after its target would cost hold cells at every
# input, so the stage stops on it.
if {[llength $missed] > 0} {
  write_db $build/4_cts_macros.odb
  error "clock: [llength $missed] macro clock pins more than $macro_limit_ps ps from their target at FF: [join $missed {, }]"
}

write_db $build/4_1_hung.odb

# PORT REGISTERS
# Port registers sit at the edges, far from the centre of their group's tree,
# and arrive late. The late ones of each leaf net get a clock buffer of their
# own, hung on the tree net of their group that brings them to the mean
# arrival at FF, found in a few rounds of measurement. Early ones go behind a
# delay buffer. Registers behind a clock gate stay where they are.
# A buffer hung on an upper tree net can make other port registers late
# (run 18's first tree stage: egress_open_reg from inside to 48.8 ps at SS),
# so a second pass hangs those it moved out
for {set pass 0} {$pass < $port_hang_passes} {incr pass} {
estimate_parasitics -placement
set means [clock_summary [expr {$pass == 0 ? "ports" : "ports_again"}]]
set outside [port_registers [expr {$pass == 0 ? "ports" : "ports_again"}] $means $port_rehang_share]
if {$pass > 0 && [llength $outside] == 0} {
  break
}
set port_target [dict get $means all ff]

set candidates {}
set free_pins {}
foreach mux $group_muxes {
  lassign [group_tree $mux] free_nets
  foreach net $free_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        dict set free_pins [$iterm getName /] [list $mux $net]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set times [pin_arrival [$driver getName /]]
    if {[dict exists $times ff]} {
      dict lappend candidates $mux [list $net {*}[[$driver getInst] getLocation] [dict get $times ff]]
    }
  }
}

# The clock gate above a register: clock buffers and inverters are passed
# through, and a register with none above it gives ""
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set clusters {}
set gated {}
set port_buffers {}
set delayed 0
set left {}
foreach {name offset} $outside {
  set inst [$block findInst [string range $name 0 [string last / $name]-1]]
  if {$offset < 0} {
    set kept_cell [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $balance_buffer -load_pins [list [sta::find_pin $name]] -buffer_name port_delay
    $inst setDoNotTouch $kept_cell
    incr delayed
    continue
  }
  if {![dict exists $free_pins [[$inst findITerm CLK] getName /]]} {
    set gate [clock_gate_of $inst]
    if {$gate eq "" || ![dict exists $free_pins [[$gate findITerm CLK] getName /]]} {
      lappend left [plain_name $name]
      continue
    }
    dict lappend gated $gate $inst
    continue
  }
  dict lappend clusters [dict get $free_pins [[$inst findITerm CLK] getName /]] $inst
}

# A late register behind a clock gate moves with the whole gate: the gate's
# clock pin gets a buffer of its own, hung like the others, and the late
# registers behind it are what the hanging measures. Run 12's tree stage left
# u_egress.buffer_beat[119], a chain head behind the output buffer's gate,
# 50 ps after the mean at SS.
foreach {gate insts} $gated {
  lassign [dict get $free_pins [[$gate findITerm CLK] getName /]] mux net
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $port_clock_buffer -load_pins [list [sta::find_pin [[$gate findITerm CLK] getName /]]] \
    -buffer_name port_clock -net_name port_clock_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
  lappend port_buffers [list [$buffer getInst] $mux "" $insts $x $y]
  puts "clock: gate [plain_name [$gate getName]] hung for [llength $insts] late port registers behind it"
}

foreach {key insts} $clusters {
  lassign $key mux net
  set x 0
  set y 0
  set pins {}
  set kept_cells {}
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    lappend pins [sta::find_pin [[$inst findITerm CLK] getName /]]
    if {[$inst isDoNotTouch]} {
      lappend kept_cells $inst
      $inst setDoNotTouch 0
    }
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  insert_buffer -buffer_cell $port_clock_buffer -load_pins $pins -buffer_name port_clock \
    -net_name port_clock_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
  set buffer [[[[lindex $insts 0] findITerm CLK] getNet] getFirstOutput]
  lappend port_buffers [list [$buffer getInst] $mux "" $insts $x $y]
}

# The buffers are all in before any is moved, since insert_buffer stops on the
# parasitics that a reconnection leaves stale
set next {}
foreach entry $port_buffers {
  lassign $entry buffer mux point insts x y
  set point [hang_point $mux [expr {$port_target - $port_clock_delay_ps}] $x $y]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $point 0]
  lappend next [list $buffer $mux $point $insts $x $y]
}
set port_buffers $next
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach entry $port_buffers {
    lassign $entry buffer mux point insts x y
    set values {}
    foreach inst $insts {
      lappend values [dict get [pin_arrival [[$inst findITerm CLK] getName /]] ff]
    }
    set error [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $port_target}]
    if {abs($error) > $port_tolerance_ps} {
      set point [hang_point $mux [expr {[lindex $point 3] - $error}] $x $y]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $point 0]
      incr moved
    }
    lappend next [list $buffer $mux $point $insts $x $y]
  }
  set port_buffers $next
  puts "clock: port hanging round $round moved $moved of [llength $port_buffers] buffers"
  if {$moved == 0} {
    break
  }
}
puts "clock: [llength $port_buffers] port clock buffers, $delayed port registers delayed, [llength $left] left behind clock gates[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival, so the SDC is read again
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [clock_summary built]
set outside [port_registers built $means]
clock_slew built
corner_slacks "cts: before repair"

# TIMING REPAIR
# Three corners are loaded: setup binds at SS and hold at FF
set clock_cells [keep_clock_network]
repair_setup_around_lockups $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# HOLD LEFTOVERS
# The delay cells go in front of the first pin back from each endpoint whose
# setup slack has room (checks.tcl)
hold_leftovers cts 0 {} {} {estimate_parasitics -placement}
release_cells $clock_cells
detailed_placement
check_placement -verbose

# FINAL CHECKS
global_connect
check_supplies
estimate_parasitics -placement
set means [clock_summary final]
set outside [port_registers final $means]
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/4_cts_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/4_cts_hold.rpt
clock_slew final
corner_slacks "cts: after repair"

# A port register outside the window fails here rather than at sign-off. The
# database is kept under another name for the diagnosis.
if {[llength $outside] > 0} {
  write_db $build/4_cts_outside.odb
  error "clock: [expr {[llength $outside] / 2}] port registers outside the window, see $reports/4_cts_port_registers_final.txt"
}

# Placement parasitics for the stagger report, one file a corner
estimate_parasitics -placement -spef_file $build/4_cts.spef
write_db $build/4_cts.odb
