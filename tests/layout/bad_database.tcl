# BAD DATABASES
# Each kind breaks one layout check on a copy of a good database: slvt
# swaps logic cells to their SLVT twins, hold puts hold buffers in front of
# flop data pins, stagger cuts every step of the delay line to one cell,
# settle puts a long chain of delay cells in front of one scan flop's SE, and
# settle_enable ties a macro clock gate's SE low and gates its ENA with
# scan_en through an AND2 behind such a chain. settle_gated does the same
# without the chain.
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
    # further buffer in each round.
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
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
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
    # A hold buffer takes about 11 ps at FF, so 400 of them make the pin over
    # 4 ns later even there. They are stacked on the flop, and the parasitics
    # are estimated as for the stagger kind.
    set buffer [$db findMaster HB1xp67_ASAP7_75t_R]
    set flops {}
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm SE]
      if {[string match SDF* [[$inst getMaster] getName]] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend flops [list [$inst getName] $iterm]
      }
    }
    if {$buffer eq "NULL" || [llength $flops] == 0} {
      error "bad_database: no HB1xp67_ASAP7_75t_R or no scan flop with SE connected"
    }
    lassign [lindex [lsort -index 0 $flops] 0] flop iterm
    set location [[$iterm getInst] getLocation]
    set net [$iterm getNet]
    set source [$net getName]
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
    puts "bad_database: $index [$buffer getName] cells between net $source and [string map {\\ {}} $flop]/SE"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(BAD_SPEF)
  }
  settle_enable - settle_gated {
    # The first gate by name whose clock reaches a macro, rewired as the
    # metal-only revision rewires it. Only settle_enable puts the chain of the
    # settle kind between scan_en and the inverter, and settle_gated is a good
    # copy, which the check must pass.
    set length [expr {$kind eq "settle_enable" ? 400 : 0}]
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [clocks_macro [[$inst findITerm GCLK] getNet]]} {
        lappend gates [list [$inst getName] $inst]
      }
    }
    set gate [lindex [lsort -index 0 $gates] 0 1]
    set buffer [$db findMaster HB1xp67_ASAP7_75t_R]
    if {$gate eq "" || $buffer eq "NULL"} {
      error "bad_database: no clock gate of a macro or no HB1xp67_ASAP7_75t_R"
    }
    set location [$gate getLocation]
    set enable_pin [$gate findITerm ENA]
    set scan_pin [$gate findITerm SE]
    set enable [$enable_pin getNet]
    set net [$scan_pin getNet]
    set source [$net getName]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $enable_pin disconnect
    $scan_pin disconnect

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] settle_tie]
    set tie_net [odb::dbNet_create $block settle_tie_net]
    [$tie findITerm L] connect $tie_net
    $scan_pin connect $tie_net
    set made [list $tie]
    for {set index 0} {$index < $length} {incr index} {
      set inst [odb::dbInst_create $block $buffer settle_delay$index]
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block settle_delay_net$index]
      [$inst findITerm Y] connect $net
      lappend made $inst
    }
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] settle_inverter]
    [$inverter findITerm A] connect $net
    set inverted [odb::dbNet_create $block settle_inverted]
    [$inverter findITerm Y] connect $inverted
    set and [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] settle_and]
    [$and findITerm A] connect $enable
    [$and findITerm B] connect $inverted
    set gated [odb::dbNet_create $block settle_enable]
    [$and findITerm Y] connect $gated
    $enable_pin connect $gated
    $gate setDoNotTouch $kept
    foreach inst [concat $made [list $inverter $and]] {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    puts "bad_database: [string map {\\ {}} [$gate getName]] SE tied low, ENA from settle_and of net\
      [string map {\\ {}} [$enable getName]] and net $source inverted[expr {$length > 0 ? " behind $length [$buffer getName] cells" : ""}]"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(BAD_SPEF)
  }
  default {
    error "bad_database: unknown kind $kind"
  }
}

write_db $::env(BAD_ODB)
