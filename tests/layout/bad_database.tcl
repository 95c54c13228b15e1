# BAD DATABASES
# Each kind breaks one layout check on a copy of a good database: slvt
# swaps logic cells to their SLVT twins, hold puts hold buffers in front of
# flop data pins, stagger cuts every step of the delay line to one cell,
# settle puts a long chain of delay cells in front of one scan flop's SE, and
# settle_enable puts such a chain where scan_en enters a macro clock gate's
# ENA logic. settle_gated is the same gate left as it is.
set kind $::env(BAD_KIND)
source $::env(BLOCK_DIR)/setup.tcl

# The stagger and settle kinds estimate parasitics, which takes the libraries
# of one corner
if {$kind in {stagger settle settle_enable settle_gated}} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners tt
  foreach path [concat $lib_files(tt) $macro_libs] {
    read_liberty $path
  }
}
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      lappend cells $inst
    }
  }
  return $cells
}

proc clocks_macro {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      return 1
    }
    if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && [clocks_macro [[$load findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc cell_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# A hold buffer takes about 11 ps at FF, so 400 of them make a pin over 4 ns
# later even there. They are stacked on the pin's cell.
proc delay_chain {iterm} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  if {$buffer eq "NULL"} {
    error "bad_database: no HB1xp67_ASAP7_75t_R"
  }
  set location [[$iterm getInst] getLocation]
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < 400} {incr index} {
    set inst [odb::dbInst_create $block $buffer settle_delay$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block settle_delay_net$index]
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  $iterm connect $net
  return "$index [$buffer getName] cells"
}

# SCAN_EN TREE
# The nets that scan_en reaches from its port through buffers and inverters
proc scan_enable_port_nets {} {
  global scan_enable_port
  set nets [dict create]
  set queue [list [[ord::get_db_block] findNet $scan_enable_port]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# The input pin nearest to net where scan_en enters the logic that drives it,
# searched back through combinational cells, or empty
proc scan_enable_entry {net} {
  set tree [scan_enable_port_nets]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [dict exists $tree [$iterm getNet]]} {
        return $iterm
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return ""
}

switch -- $kind {
  slvt {
    # Swap until 45% of the standard cells are SLVT
    set cells [standard_cells]
    set slvt 0
    foreach inst $cells {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    set wanted [expr {int(ceil(0.45 * [llength $cells]))}]
    foreach inst $cells {
      if {$slvt >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr slvt
      }
    }
    puts "bad_database: $slvt of [llength $cells] standard cells are SLVT"
    if {$slvt < $wanted} {
      error "bad_database: only $slvt SLVT cells, $wanted wanted"
    }
  }
  hold {
    # Hold buffers in front of flop data pins, named as hold repair names
    # them, until they take 9% of the standard-cell area. A flop gets a
    # further buffer in each round. Spare flops are dont_touch and are left
    # out.
    set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
    set total 0.0
    set hold 0.0
    foreach inst [standard_cells] {
      set area [cell_area [$inst getMaster]]
      set total [expr {$total + $area}]
      if {[regexp {^hold(_delay)?[0-9]*$} [$inst getName]]} {
        set hold [expr {$hold + $area}]
      }
    }
    set pins {}
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm D]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
          && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
    set index 900000
    set inserted 0
    while {$hold < 0.09 * $total} {
      if {$inserted > 20 * [llength $pins]} {
        error "bad_database: no flop data pins to buffer"
      }
      foreach iterm $pins {
        if {$hold >= 0.09 * $total} {
          break
        }
        while {[$block findInst hold$index] ne "NULL"} {
          incr index
        }
        set inst [odb::dbInst_create $block $buffer hold$index]
        set net [odb::dbNet_create $block hold_selftest_net$index]
        set source [$iterm getNet]
        $iterm disconnect
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $net
        $iterm connect $net
        $inst setLocation {*}[[$iterm getInst] getLocation]
        $inst setPlacementStatus PLACED
        set area [cell_area $buffer]
        set total [expr {$total + $area}]
        set hold [expr {$hold + $area}]
        incr inserted
      }
    }
    puts [format "bad_database: %d hold buffers added, hold cells now %.2f%% of standard-cell area" \
      $inserted [expr {100 * $hold / $total}]]
  }
  stagger {
    # Each group's mux moves to the net one cell past the previous group's
    # tap. The routes then no longer fit the nets, so the parasitics are
    # estimated from placement and written beside the database.
    source $::env(BLOCK_DIR)/clock.tcl
    set tap [[[$block findInst [lindex $group_muxes 0]] findITerm B1] getNet]
    foreach mux [lrange $group_muxes 1 end] {
      set cell ""
      foreach iterm [$tap getITerms] {
        if {[string match u_scan_delay.* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set cell [$iterm getInst]
        }
      }
      if {$cell eq ""} {
        error "bad_database: no delay cell on [$tap getName]"
      }
      set tap [[$cell findITerm Y] getNet]
      set inst [$block findInst $mux]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set input [$inst findITerm B1]
      $input disconnect
      $input connect $tap
      $inst setDoNotTouch $kept
      puts "bad_database: $mux/B1 moved to [$tap getName], after [$cell getName]"
    }
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(BAD_SPEF)
  }
  settle {
    # The first scan flop by name outside the spares, whose SE is on the tree
    # behind the shift cell. The parasitics are estimated as for the stagger
    # kind.
    set flops {}
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm SE]
      if {[string match SDF* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]
          && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend flops [list [$inst getName] $iterm]
      }
    }
    if {[llength $flops] == 0} {
      error "bad_database: no scan flop with SE connected"
    }
    lassign [lindex [lsort -index 0 $flops] 0] flop iterm
    set source [[$iterm getNet] getName]
    puts "bad_database: [delay_chain $iterm] between net $source and [string map {\\ {}} $flop]/SE"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(BAD_SPEF)
  }
  settle_enable - settle_gated {
    # The first gate by name whose clock reaches a macro, with SE tied low
    # and ENA held low by scan_en
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [clocks_macro [[$inst findITerm GCLK] getNet]]} {
        lappend gates [list [$inst getName] $inst]
      }
    }
    if {[llength $gates] == 0} {
      error "bad_database: no clock gate of a macro"
    }
    set gate [lindex [lsort -index 0 $gates] 0 1]
    set gate_name [string map {\\ {}} [$gate getName]]
    set entry [scan_enable_entry [[$gate findITerm ENA] getNet]]
    if {$entry eq ""} {
      error "bad_database: ENA of $gate_name does not take $scan_enable_port"
    }
    set entry_name [string map {\\ {}} [$entry getName /]]
    set source [[$entry getNet] getName]
    if {$kind eq "settle_enable"} {
      set kept [[$entry getInst] isDoNotTouch]
      [$entry getInst] setDoNotTouch 0
      puts "bad_database: ENA of $gate_name takes $scan_enable_port at $entry_name, now behind [delay_chain $entry] from net $source"
      [$entry getInst] setDoNotTouch $kept
    } else {
      puts "bad_database: ENA of $gate_name takes $scan_enable_port at $entry_name from net $source, left as it is"
    }
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(BAD_SPEF)
  }
  default {
    error "bad_database: unknown kind $kind"
  }
}

write_db $::env(BAD_ODB)
