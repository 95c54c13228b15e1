source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source scripts/scan_trace.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set groups {0 1 2 3}
set chains_per_group [expr {$scan_chains / [llength $groups]}]

# SCAN FLOPS BY GROUP
foreach group $groups {
  set members($group) {}
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[scan_cell_kind $inst] ne "scan_flop"} {
    continue
  }
  # Spare flops stay off the chains, their scan inputs tied
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
    continue
  }
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      error "stitch: [$inst getName] is a scan flop but excluded from the chains"
    }
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group ni $groups} {
    error "stitch: the clock of [$inst getName] comes from no group clock mux"
  }
  lappend members($group) $inst
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
}
set total 0
foreach group $groups {
  incr total [llength $members($group)]
}
puts "stitch: $spare_flops spare flops left off the chains"
foreach group $groups {
  puts [format "stitch: group %d holds %d scan flops (%.1f%%)" $group [llength $members($group)] \
    [expr {100.0 * [llength $members($group)] / $total}]]
}

# ORDER BY LOCATION
# Each group is ordered along a Hilbert curve over the core and cut into six
# runs of equal length, so every chain covers one compact region
set core [$block getCoreArea]
set side 1024
set span [expr {max([$core dx], [$core dy]) / double($side)}]
proc hilbert_index {side x y} {
  set index 0
  for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set rx [expr {($x & $half) > 0}]
    set ry [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

file mkdir $build/reports
set order_file [open $build/reports/3_stitch_chains.txt w]
set scan_enable [$block findNet $scan_shift_net]
set tie_nets {}
foreach group $groups {
  set keyed {}
  foreach inst $members($group) {
    lassign [$inst getLocation] x y
    set column [expr {min($side - 1, max(0, int(($x - [$core xMin]) / $span)))}]
    set row [expr {min($side - 1, max(0, int(($y - [$core yMin]) / $span)))}]
    lappend keyed [list [hilbert_index $side $column $row] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set size [llength $ordered]
  for {set chain 0} {$chain < $chains_per_group} {incr chain} {
    set index [expr {$chains_per_group * $group + $chain}]
    set first [expr {$size * $chain / $chains_per_group}]
    set last [expr {$size * ($chain + 1) / $chains_per_group - 1}]
    set flops [lrange $ordered $first $last]

    # HEAD
    # Groups 1 to 3 start at their lockup latch, group 0 at the port itself
    if {$group == 0} {
      set head_net [$block findNet "scan_in\[$index\]"]
      set head_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
      set head_x [$head_box xMin]
      set head_y [$head_box yMin]
    } else {
      set latch [$block findInst u_lockup${group}_${chain}.u_latch]
      if {$latch eq "NULL"} {
        error "stitch: no lockup latch u_lockup${group}_${chain}"
      }
      if {[clock_group [[$latch findITerm CLK] getNet]] != 0} {
        error "stitch: u_lockup${group}_${chain} is not clocked by group 0"
      }
      set data [[$latch findITerm D] getNet]
      if {$data eq "NULL" || [$data getName] ne "scan_in\[$index\]"} {
        error "stitch: u_lockup${group}_${chain} does not take scan_in\[$index\]"
      }
      set head_net [[$latch findITerm Q] getNet]
      lassign [$latch getLocation] head_x head_y
    }
    if {$head_net eq "NULL"} {
      error "stitch: no head net for chain $index"
    }

    # The run is turned so that its end nearer the head source comes first
    lassign [[lindex $flops 0] getLocation] x0 y0
    lassign [[lindex $flops end] getLocation] x1 y1
    if {abs($x1 - $head_x) + abs($y1 - $head_y) < abs($x0 - $head_x) + abs($y0 - $head_y)} {
      set flops [lreverse $flops]
    }

    # LINKS
    set previous_net $head_net
    set wire 0
    lassign [list $head_x $head_y] last_x last_y
    foreach inst $flops {
      [$inst findITerm SI] connect $previous_net
      set se [$inst findITerm SE]
      if {[$se getNet] eq "NULL"} {
        $se connect $scan_enable
      }
      set qn [$inst findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block scan_link_[string map {. _ [ _ ] _} [$inst getName]]]
        $qn connect $previous_net
      }
      lassign [$inst getLocation] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      lassign [list $x $y] last_x last_y
      puts $order_file "$index $group [string map {\\ {}} [$inst getName]]"
    }

    # TAIL
    # The RTL ties each scan_out gate's tail input low. The gate is moved
    # beside the tail flop and driven by it, so the port load stays off the
    # tail's functional net and scan_out stays closed until the clear is done.
    set gate_name [format $scan_out_gate $index]
    set gate [$block findInst [string map {[ \\[ ] \\]} $gate_name]]
    if {$gate eq "NULL"} {
      set gate [$block findInst $gate_name]
    }
    if {$gate eq "NULL"} {
      error "stitch: no scan_out gate $gate_name"
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    lassign [scan_source $out_net] kind source
    if {$source ne $gate} {
      error "stitch: scan_out\[$index\] is not driven by $gate_name through buffers"
    }
    set input [$gate findITerm A]
    if {[$input getNet] ne "NULL"} {
      set old [$input getNet]
      set old_driver [scan_driver $old]
      $input disconnect
      if {$old_driver ne "NULL" && [scan_cell_kind [$old_driver getInst]] eq "tie"} {
        lappend tie_nets $old
      }
    }
    $input connect $previous_net
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    puts [format "stitch: chain %2d group %d %4d flops, head %s, %.0f um of scan wire" \
      $index $group [llength $flops] [expr {$group == 0 ? "scan_in\[$index\]" : "u_lockup${group}_${chain}"}] [expr {$wire / double($dbu)}]]
  }
}
close $order_file

# TIE CELLS LEFT WITHOUT LOADS
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    puts "stitch: [$tie getName] drove only scan_out and is removed"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# SCAN ENABLE
set shift_cell [$block findInst $scan_shift_cell]
set open_enables 0
foreach inst [$block getInsts] {
  if {[scan_cell_kind $inst] eq "scan_flop" && ![string match ${spare_prefix}* [$inst getName]]} {
    lassign [scan_source [[$inst findITerm SE] getNet]] kind source
    if {$source ne $shift_cell} {
      incr open_enables
    }
  }
}
if {$open_enables > 0} {
  error "stitch: $open_enables scan flops have SE off $scan_shift_cell"
}

# LEGALISATION AND SUPPLIES
detailed_placement
check_placement -verbose
global_connect
check_supplies

# CONSTRAINTS
# With every SI pin connected, check_setup must now find no open scan input
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FILE)
check_constraints

# PORT BUFFERS
# Each switching port gets a buffer of its own at its pin. buffer_ports skips
# the clocks and the test inputs that the functional constraints hold, and the
# test inputs switch in test, so they get theirs here.
set port_buffer BUFx4_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  set net [$block findNet $port]
  set pin [[lindex [$net getBTerms] 0] getBBox]
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port_buffer \
    -location [list [expr {[$pin xCenter] / 1000.0}] [expr {[$pin yCenter] / 1000.0}]]
}
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

write_db $build/3_stitch.odb
write_verilog $build/3_stitch.v
