# BAD DATABASES
# Each kind breaks one check item, or a few, on a copy of a good database.
# The chains are traced as the scan check traces them, and a kind stops with
# an error where the good database lacks what it needs.
set kind $::env(BAD_KIND)
source $::env(BLOCK_DIR)/setup.tcl
source scripts/scan_trace.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Moves a pin to another net, or leaves it open on NULL, with any
# don't-touch lifted meanwhile
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

proc middle_flop {chains index} {
  lassign [lindex $chains $index] index status head latch members
  if {$status ne "ok" || [llength $members] < 3} {
    error "bad_database: chain $index cannot be traced ($status)"
  }
  return [lindex $members [expr {[llength $members] / 2}]]
}

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "bad_database: no connected port $name"
  }
  return $bterm
}

# The first spare flop by name, or a new one in a cluster of its own beside a
# group 0 flop where the database has none yet. It is made as the spare
# clusters are, its data and scan inputs on the cluster's tie and its clock
# on the flop's leaf.
proc spare_flop {chains} {
  global spare_prefix
  set block [ord::get_db_block]
  set pattern [string cat ^ $spare_prefix {[cgs][0-9]+_flop(_[0-9]+)?$}]
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend spares [list [$inst getName] $inst]
    }
  }
  if {[llength $spares] > 0} {
    return [lindex [lsort -index 0 $spares] 0 1]
  }
  set cluster ${spare_prefix}c00
  if {[$block findInst ${cluster}_tie] ne "NULL"} {
    error "bad_database: ${cluster}_tie exists but no spare flop"
  }
  set neighbour [middle_flop $chains 0]
  set location [$neighbour getLocation]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ${cluster}_tie]
  set tie_net [odb::dbNet_create $block ${cluster}_tie]
  [$tie findITerm L] connect $tie_net
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] ${cluster}_flop]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $tie_net
  }
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  foreach inst [list $tie $flop] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  puts "bad_database: spare flop [$flop getName] added on the clock net of [plain [$neighbour getName]]"
  return $flop
}

# Redraws a port's pin boxes on another layer, or mirrored to the far edge
proc redraw_pin {bterm layer mirror} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      set west [$box xMin]
      set east [$box xMax]
      if {$mirror} {
        set west [expr {[$die xMin] + [$die xMax] - [$box xMax]}]
        set east [expr {[$die xMin] + [$die xMax] - [$box xMin]}]
      }
      lappend boxes [list [expr {$layer eq "" ? [$box getTechLayer] : $layer}] $west [$box yMin] $east [$box yMax]]
      odb::dbBox_destroy $box
    }
    foreach box $boxes {
      odb::dbBox_create $pin {*}$box
    }
  }
}

switch -- $kind {
  crowded {
    # Unconnected buffers are stacked at the core origin, since only their
    # area counts, until the cells take two points over the target
    set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set before [expr {$used / $core_area}]
    set added 0
    while {$used < ($target_utilisation + 0.02) * $core_area} {
      set inst [odb::dbInst_create $block $buffer crowd_buffer$added]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
      set used [expr {$used + double([$buffer getWidth]) * [$buffer getHeight]}]
      incr added
    }
    puts [format "bad_database: %d %s added, utilisation %.1f%% to %.1f%%" $added [$buffer getName] \
      [expr {100 * $before}] [expr {100 * $used / $core_area}]]
  }
  outline {
    # Die grown north to a ratio 0.15 under the target
    set die [$block getDieArea]
    set height [expr {int(round([$die dx] / ($outline_ratio - 0.15)))}]
    set area [odb::Rect]
    $area init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
    $block setDieArea $area
    set die [$block getDieArea]
    puts [format "bad_database: die now %.2f x %.2f um, %.3f:1" [expr {[$die dx] / double($dbu)}] \
      [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}]]
  }
  pin_edge {
    set bterm [find_port m_axis_tvalid]
    redraw_pin $bterm "" 1
    puts "bad_database: pin of [$bterm getName] mirrored from the east edge to the west edge"
  }
  pin_layer {
    set layer [$tech findRoutingLayer [expr {[[$tech findLayer $top_signal_layer] getRoutingLevel] + 1}]]
    set bterm [find_port s_axis_tvalid]
    redraw_pin $bterm $layer 0
    puts "bad_database: pin of [$bterm getName] moved to [$layer getName], above $top_signal_layer"
  }
  keepout {
    # Round-key bank 0 half a keep-out width down from the north edge
    set inst [$block findInst u_aes.u_bank0.u_ram]
    if {$inst eq "NULL"} {
      error "bad_database: no macro u_aes.u_bank0.u_ram"
    }
    lassign [$inst getLocation] x y
    set step [expr {int(round($macro_edge_keepout / 2 * $dbu))}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $step}]
    $inst setPlacementStatus $status
    set gap [expr {([[$block getCoreArea] yMax] - [[$inst getBBox] yMax]) / double($dbu)}]
    puts [format "bad_database: %s moved %.3f um south, %.3f um from the north core edge" \
      [$inst getName] [expr {$step / double($dbu)}] $gap]
  }
  open {
    set index [expr {$scan_chains - 1}]
    set flop [middle_flop [scan_chains $block $scan_chains] $index]
    reconnect [$flop findITerm SI] NULL
    puts "bad_database: SI of [plain [$flop getName]] on chain $index left open"
  }
  ports {
    # The first two chains of group 0 exchange their scan_in nets
    set first [find_port "scan_in\[0\]"]
    set second [find_port "scan_in\[1\]"]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "bad_database: [$first getName] drives net [$second_net getName], [$second getName] drives net [$first_net getName]"
  }
  groups {
    # A flop of chain 0 (group 0) is exchanged with one of the first group 1
    # chain. Swapping the SI nets of the two flops and of their successors
    # keeps both lengths.
    set chains [scan_chains $block $scan_chains]
    set first [lindex $chains 0]
    set second [lindex $chains [expr {$scan_chains / 4}]]
    set picked {}
    foreach chain [list $first $second] {
      lassign $chain index status head latch members
      if {$status ne "ok" || [llength $members] < 3} {
        error "bad_database: chain $index cannot be traced ($status)"
      }
      set position [expr {[llength $members] / 2}]
      set flop [lindex $members $position]
      set next [lindex $members [expr {$position + 1}]]
      lappend picked [list $index $position $flop $next \
        [clock_group [[$flop findITerm CLK] getNet]]]
    }
    lassign [lindex $picked 0] first_index first_position first_flop first_next first_group
    lassign [lindex $picked 1] second_index second_position second_flop second_next second_group
    if {$first_group == $second_group} {
      error "bad_database: both flops are in group $first_group"
    }
    foreach {one other} [list $first_flop $second_flop $first_next $second_next] {
      set one_pin [$one findITerm SI]
      set other_pin [$other findITerm SI]
      set one_net [$one_pin getNet]
      set other_net [$other_pin getNet]
      reconnect $one_pin $other_net
      reconnect $other_pin $one_net
    }
    puts "bad_database: [plain [$first_flop getName]] (chain $first_index position $first_position, group $first_group)\
      swapped with [plain [$second_flop getName]] (chain $second_index position $second_position, group $second_group)"
  }
  lockup {
    # The loads of the first group 1 chain's lockup latch move to its input
    lassign [lindex [scan_chains $block $scan_chains] [expr {$scan_chains / 4}]] index status head latch members
    if {$status ne "ok" || $latch eq ""} {
      error "bad_database: chain $index has no lockup latch ($status)"
    }
    set inst [$block findInst $latch]
    set input [[$inst findITerm D] getNet]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        reconnect $iterm $input
      }
    }
    puts "bad_database: [plain $latch] bypassed on chain $index"
  }
  enable {
    set flop [middle_flop [scan_chains $block $scan_chains] 0]
    set net [[find_port scan_mode] getNet]
    reconnect [$flop findITerm SE] $net
    puts "bad_database: SE of [plain [$flop getName]] on chain 0 moved to net [$net getName]"
  }
  unclocked {
    # A group 1 flop clocked straight from the port, past its group's mux
    set flop [middle_flop [scan_chains $block $scan_chains] [expr {$scan_chains / 4}]]
    set net [[find_port clk] getNet]
    reconnect [$flop findITerm CLK] $net
    puts "bad_database: CLK of [plain [$flop getName]] moved to net [$net getName]"
  }
  group_size {
    # Flops of the last group's chains move to group 0's clock until group 0
    # holds 30% of the flops
    set chains [scan_chains $block $scan_chains]
    set clock [[[middle_flop $chains 0] findITerm CLK] getNet]
    set total 0
    set count 0
    foreach inst [$block getInsts] {
      if {[scan_cell_kind $inst] in {scan_flop flop}} {
        incr total
        if {[clock_group [[$inst findITerm CLK] getNet]] == 0} {
          incr count
        }
      }
    }
    set wanted [expr {int(ceil(0.3 * $total))}]
    set moved 0
    foreach chain [lrange $chains [expr {3 * $scan_chains / 4}] end] {
      foreach flop [lindex $chain 4] {
        if {$count >= $wanted} {
          break
        }
        reconnect [$flop findITerm CLK] $clock
        incr count
        incr moved
      }
    }
    if {$count < $wanted} {
      error "bad_database: group 0 reaches only $count of $total flops"
    }
    puts "bad_database: $moved flops of group 3 moved to net [$clock getName], group 0 now $count of $total flops"
  }
  synchroniser {
    # swapMaster refuses a master with other pins, so the first synchroniser
    # flop is made anew under its own name as the scan twin
    set inst ""
    foreach candidate [$block getInsts] {
      if {[scan_cell_kind $candidate] eq "flop" && [string match [lindex $scan_excluded 0] [$candidate getName]]} {
        set inst $candidate
        break
      }
    }
    if {$inst eq ""} {
      error "bad_database: no plain flop matches [lindex $scan_excluded 0]"
    }
    set name [$inst getName]
    set plain_master [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {^DFFHQN} $plain_master SDFH]]
    if {$twin eq "NULL"} {
      error "bad_database: no scan twin of $plain_master"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set kept [$inst isDoNotTouch]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
    puts "bad_database: [plain $name] swapped from $plain_master to [$twin getName], SI and SE open"
  }
  crossing {
    # A group 2 flop takes its D from a group 0 flop's output
    set chains [scan_chains $block $scan_chains]
    set source [middle_flop $chains 0]
    set target [middle_flop $chains [expr {$scan_chains / 2}]]
    set source_group [clock_group [[$source findITerm CLK] getNet]]
    set target_group [clock_group [[$target findITerm CLK] getNet]]
    if {$target_group - $source_group != 2} {
      error "bad_database: groups $source_group and $target_group are not two apart"
    }
    set net [[$source findITerm QN] getNet]
    reconnect [$target findITerm D] $net
    puts "bad_database: D of [plain [$target getName]] (group $target_group) moved to net [plain [$net getName]]\
      of [plain [$source getName]] (group $source_group)"
  }
  cut {
    # A flop a quarter down the first group 2 chain takes the head's SI net,
    # which drops the flops before it from the chain
    set chain [lindex [scan_chains $block $scan_chains] [expr {$scan_chains / 2}]]
    lassign $chain index status head latch members
    if {$status ne "ok" || [llength $members] < 8} {
      error "bad_database: chain $index cannot be traced ($status)"
    }
    set position [expr {[llength $members] / 4}]
    set flop [lindex $members $position]
    reconnect [$flop findITerm SI] [[[lindex $members 0] findITerm SI] getNet]
    puts "bad_database: chain $index cut from [llength $members] to [expr {[llength $members] - $position}] flops,\
      [plain [$flop getName]] (position $position) takes the head's SI net"
  }
  spare {
    # A good copy, which the check must pass
    set flop [spare_flop [scan_chains $block $scan_chains]]
    puts "bad_database: [$flop getName] stays off the chains"
  }
  spare_renamed {
    set flop [spare_flop [scan_chains $block $scan_chains]]
    set name [$flop getName]
    set renamed [string range $name [string length $spare_prefix] end]
    set kept [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    if {[$block findInst $renamed] ne "NULL" || ![$flop rename $renamed]} {
      error "bad_database: cannot rename $name to $renamed"
    }
    $flop setDoNotTouch $kept
    puts "bad_database: spare flop $name renamed to $renamed, still off the chains"
  }
  spare_chained {
    # The spare flop goes into the first chain of its group, in front of the
    # chain's middle flop
    set chains [scan_chains $block $scan_chains]
    set flop [spare_flop $chains]
    set group [clock_group [[$flop findITerm CLK] getNet]]
    if {$group < 0} {
      error "bad_database: spare flop [$flop getName] is in no group"
    }
    set index [expr {$group * $scan_chains / 4}]
    set next [middle_flop $chains $index]
    set scan_in [[$next findITerm SI] getNet]
    set net [odb::dbNet_create $block selftest_spare_chain]
    reconnect [$flop findITerm SI] $scan_in
    reconnect [$flop findITerm SE] [[$next findITerm SE] getNet]
    reconnect [$flop findITerm QN] $net
    reconnect [$next findITerm SI] $net
    puts "bad_database: spare flop [$flop getName] put on chain $index (group $group) in front of [plain [$next getName]]"
  }
  exempt_unnamed {
    # A secure entry flop under a name that no exemption matches
    set flop [$block findInst u_secure.u_done.u_flop]
    if {$flop eq "NULL"} {
      error "bad_database: no flop u_secure.u_done.u_flop"
    }
    set kept [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    if {![$flop rename u_secure_done_flop]} {
      error "bad_database: cannot rename u_secure.u_done.u_flop"
    }
    $flop setDoNotTouch $kept
    puts "bad_database: u_secure.u_done.u_flop renamed u_secure_done_flop"
  }
  scan_out_bypass {
    # scan_out[5] taken from its chain's tail ahead of the gate
    set index 5
    set port [find_port "scan_out\[$index\]"]
    set gate [$block findInst [string map {[ \\[ ] \\]} [format $scan_out_gate $index]]]
    if {$gate eq "NULL"} {
      error "bad_database: no scan_out gate for chain $index"
    }
    set tail [[$gate findITerm A] getNet]
    $port disconnect
    $port connect $tail
    puts "bad_database: scan_out\[$index\] moved to [plain [$tail getName]], ahead of [plain [$gate getName]]"
  }
  shift_or {
    # The shift enable loses the clear: its B input goes to scan_en as well
    set cell [$block findInst $scan_shift_cell]
    if {$cell eq "NULL"} {
      error "bad_database: no cell $scan_shift_cell"
    }
    reconnect [$cell findITerm B] [[$cell findITerm A] getNet]
    puts "bad_database: $scan_shift_cell/B moved to [plain [[[$cell findITerm A] getNet] getName]]"
  }
  long_chain {
    # Chain 1 continues into chain 0, which doubles its length
    set chains [scan_chains $block $scan_chains]
    lassign [lindex $chains 1] index status head latch members
    if {$status ne "ok"} {
      error "bad_database: chain 1 cannot be traced ($status)"
    }
    set gate [$block findInst [string map {[ \\[ ] \\]} [format $scan_out_gate 0]]]
    set tail [[$gate findITerm A] getNet]
    reconnect [[lindex $members 0] findITerm SI] $tail
    puts "bad_database: [plain [[lindex $members 0] getName]] of chain 1 takes SI from chain 0's tail [plain [$tail getName]]"
  }
  default {
    error "bad_database: unknown kind $kind"
  }
}

write_db $::env(BAD_ODB)
