# BAD DATABASES
# Each kind breaks checks on a copy of a good database: keepout moves
# round-key bank 0 half a keep-out width down from the north edge, groups
# swaps a flop of chain 0 (group 0) with one of the first group 1 chain, so
# that each chain carries a flop of the other group, and cut ties the SI of
# a flop a quarter down the first group 2 chain to the head's SI net, which
# drops the flops before it from the chain.
set kind $::env(BAD_KIND)
source $::env(BLOCK_DIR)/setup.tcl
source scripts/scan_trace.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Moves an input pin to another net, with any don't-touch lifted meanwhile
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

switch -- $kind {
  keepout {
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
  groups {
    # Swapping the SI nets of the two flops and of their successors
    # exchanges the flops between the chains and keeps both lengths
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
  cut {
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
  default {
    error "bad_database: unknown kind $kind"
  }
}

write_db $::env(BAD_ODB)
