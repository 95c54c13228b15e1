source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spares.tcl
source scripts/scan_trace.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build

# FREE SPARES
# A spare is free while none of its outputs has a net
proc spare_kind {inst} {
  if {[regexp "^${::spare_prefix}(\[a-z\]\[0-9\]+)_(\[a-z0-9\]+?)(_\[0-9\]+)?$" [$inst getName] -> cluster kind]} {
    return $kind
  }
  return ""
}

proc spare_free {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nearest free spare of a kind, and its distance in um
proc nearest_spare {kind inst} {
  global dbu free_spares
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e12
  foreach spare [dict get $free_spares $kind] {
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind for [$inst getName]"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  return [list $best [expr {$best_distance / $dbu}]]
}

set free_spares [dict create inv1 {} and2 {}]
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {[dict exists $free_spares $kind] && [spare_free $inst]} {
    dict lappend free_spares $kind $inst
  }
}
puts "eco: free spares [join [lmap kind [dict keys $free_spares] {format "%s %d" $kind [llength [dict get $free_spares $kind]]}] {, }]"

# MACRO CLOCK GATES
# Each gate's SE goes to a spare tie cell, and its ENA to the old enable
# ANDed with scan_en inverted, so that no macro is clocked while scan_en is
# high. The inverter takes scan_en from the net that fed SE.
set gates [macro_clock_gates]
if {[llength $gates] == 0} {
  error "eco: no macro clock gate found"
}
set touched [dict create]
set index 0
foreach gate $gates {
  set name [string map {\\ {}} [$gate getName]]
  set se_term [$gate findITerm SE]
  set ena_term [$gate findITerm ENA]
  set scan_net [$se_term getNet]
  set enable_net [$ena_term getNet]
  if {$scan_net eq "NULL" || $enable_net eq "NULL"} {
    error "eco: $name has an open SE or ENA"
  }
  lassign [scan_source $scan_net] kind source inversions
  if {$kind ne "port" || $source ne $scan_enable_port || $inversions % 2 != 0} {
    error "eco: SE of $name is not on $scan_enable_port"
  }

  lassign [nearest_spare inv1 $gate] inverter inverter_distance
  lassign [nearest_spare and2 $gate] and_gate and_distance

  # SE goes to the tie cell that holds the AND2's cluster low. A free tie
  # spare has no connected pin, so sign-off's frozen check counts it as an
  # added cell once it drives a net (18 in the first trial).
  set tie_net [[$and_gate findITerm A] getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {[scan_cell_kind $tie] ne "tie" || [[$tie getMaster] getName] ne $spare_tie} {
    error "eco: [$and_gate getName] is not tied low by its cluster's tie cell"
  }
  lassign [centre $tie] tie_x tie_y
  lassign [centre $gate] gate_x gate_y
  set tie_distance [expr {(abs($tie_x - $gate_x) + abs($tie_y - $gate_y)) / $dbu}]

  # Kept cells refuse new connections (ODB-0370), so the mark is lifted for
  # the rewiring and set again after it
  set kept {}
  foreach inst [list $gate $inverter $and_gate] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  foreach spare [list $inverter $and_gate] {
    foreach term [$spare getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
        $term disconnect
      }
    }
  }

  set label [format eco_gate%02d $index]
  set inverted_net [odb::dbNet_create $block ${label}_scan_en_n]
  set gated_net [odb::dbNet_create $block ${label}_enable]

  $se_term disconnect
  $se_term connect $tie_net

  [$inverter findITerm A] connect $scan_net
  [$inverter findITerm Y] connect $inverted_net

  $ena_term disconnect
  [$and_gate findITerm A] connect $enable_net
  [$and_gate findITerm B] connect $inverted_net
  [$and_gate findITerm Y] connect $gated_net
  $ena_term connect $gated_net

  foreach net [list $scan_net $enable_net $tie_net $inverted_net $gated_net] {
    dict set touched [$net getName] 1
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts [format "eco: gate %s: SE on %s (%.1f um), ENA from %s (%.1f um) with %s on %s (%.1f um)" $name \
    [$tie getName] $tie_distance [$and_gate getName] $and_distance [$inverter getName] [$scan_net getName] $inverter_distance]
  incr index
}

# UNROUTED NETS
# Every net whose pins changed loses its wiring and is routed again alone
set nets_file [open $eco_build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets_file $name
}
close $nets_file
puts "eco: $index macro clock gates changed, [dict size $touched] nets to route"
write_db $eco_build/6_1_edit.odb
write_def $eco_build/6_1_edit.def
