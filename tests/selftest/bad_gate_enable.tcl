set kind $::env(GATE_KIND)
source $::env(BLOCK_DIR)/setup.tcl
source scripts/scan_trace.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Moves a pin to another net, with any don't-touch lifted meanwhile
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc add_cell {master name location} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "bad_database: cannot make $name of $master"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc reaches_macro {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_cell_kind $inst] eq "macro"} {
      return 1
    }
    if {[scan_cell_kind $inst] in {buffer inverter} && [reaches_macro [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# SE on a new TIELO, and ENA on the old enable ANDed with inverted scan_en
# or, for the NOR form, on the inverted enable NORed with scan_en
proc tie_low {gate index} {
  set location [$gate getLocation]
  set tie [add_cell TIELOx1_ASAP7_75t_L eco_tie$index $location]
  set net [add_net eco_tie_net$index]
  [$tie findITerm L] connect $net
  reconnect [$gate findITerm SE] $net
}

proc gate_enable {gate index form} {
  set location [$gate getLocation]
  set enable [[$gate findITerm ENA] getNet]
  set scan_enable [[ord::get_db_block] findNet $::scan_enable_port]
  tie_low $gate $index
  set inverted [add_net eco_inverted$index]
  set gated [add_net eco_enable$index]
  set inverter [add_cell INVx1_ASAP7_75t_R eco_inverter$index $location]
  [$inverter findITerm Y] connect $inverted
  if {$form eq "AND"} {
    [$inverter findITerm A] connect $scan_enable
    set cell [add_cell AND2x2_ASAP7_75t_R eco_and$index $location]
    [$cell findITerm A] connect $enable
  } else {
    [$inverter findITerm A] connect $enable
    set cell [add_cell NOR2xp33_ASAP7_75t_R eco_nor$index $location]
    [$cell findITerm A] connect $scan_enable
  }
  [$cell findITerm B] connect $inverted
  [$cell findITerm Y] connect $gated
  reconnect [$gate findITerm ENA] $gated
  puts "bad_database: [plain [$gate getName]] SE tied low, ENA from [[$cell getMaster] getName] [$cell getName] of\
    [expr {$form eq "AND" ? "[plain [$enable getName]] and inverted [$scan_enable getName]" : "inverted [plain [$enable getName]] and [$scan_enable getName]"}]"
}

# CLOCK GATES BY NAME
set gates {}
foreach inst [$block getInsts] {
  if {[scan_cell_kind $inst] eq "clock_gate"} {
    lappend gates [list [$inst getName] $inst [reaches_macro [[$inst findITerm GCLK] getNet]]]
  }
}
set gates [lsort -index 0 $gates]
set macro_gates [lmap gate [lsearch -all -inline -index 2 $gates 1] {lindex $gate 1}]
set flop_gates [lmap gate [lsearch -all -inline -index 2 $gates 0] {lindex $gate 1}]
if {[llength $macro_gates] < 2 || [llength $flop_gates] == 0} {
  error "bad_database: [llength $macro_gates] clock gates of macros and [llength $flop_gates] of flops, 2 and 1 wanted"
}

switch -- $kind {
  scan_mode {
    # scan_mode is also high in shift, so only the trace can tell the two apart
    set gate [lindex $gates 0 1]
    set port [$block findBTerm scan_mode]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "bad_database: no connected port scan_mode"
    }
    reconnect [$gate findITerm SE] [$port getNet]
    puts "bad_database: SE of clock gate [plain [$gate getName]] moved to net [[$port getNet] getName]"
  }
  ungated {
    # ENA is taken from ahead of the gate's scan_en AND
    set gate [lindex $macro_gates 0]
    if {[[$gate findITerm SE] getNet] eq "NULL" || [lindex [scan_source [[$gate findITerm SE] getNet]] 0] ne "tie"} {
      tie_low $gate 0
    }
    lassign [scan_source [[$gate findITerm ENA] getNet]] kind cell
    set enable ""
    if {$kind eq "logic"} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lassign [scan_source [$iterm getNet]] source_kind source
          if {!($source_kind eq "port" && $source eq $scan_enable_port)} {
            set enable [$iterm getNet]
          }
        }
      }
    }
    if {$enable ne ""} {
      reconnect [$gate findITerm ENA] $enable
    }
    puts "bad_database: [plain [$gate getName]] SE tied low, ENA on net [plain [[[$gate findITerm ENA] getNet] getName]]"
  }
  flops {
    gate_enable [lindex $flop_gates 0] 0 AND
  }
  gated {
    # A good copy, which the check must pass
    gate_enable [lindex $macro_gates 0] 0 AND
    gate_enable [lindex $macro_gates 1] 1 NOR
  }
  default {
    error "bad_database: unknown kind $kind"
  }
}

write_db $::env(BAD_ODB)
