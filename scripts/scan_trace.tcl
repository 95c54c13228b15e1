# CELL KINDS
proc scan_cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  switch -regexp -- $name {
    {^SDF} { return scan_flop }
    {^DFF} { return flop }
    {^(DLL|DHL)} { return latch }
    {^ICG} { return clock_gate }
    {^(BUF|HB)} { return buffer }
    {^INV} { return inverter }
    {^TIE} { return tie }
    {^(TAPCELL|FILLER|DECAP)} { return physical }
  }
  return logic
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SHIFT GROUP OF A CLOCK NET
# The group is the clock mux that the net comes from, through clock gates,
# buffers and inverters
proc clock_group {net} {
  global scan_clock_group
  if {$net eq "NULL"} {
    return -1
  }
  set key [$net getName]
  if {[info exists scan_clock_group($key)]} {
    return $scan_clock_group($key)
  }
  set group -1
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^u_clk_mux(\d)\.u_mux$} [$inst getName] -> mux]} {
      set group $mux
    } else {
      switch [scan_cell_kind $inst] {
        clock_gate { set group [clock_group [[$inst findITerm CLK] getNet]] }
        buffer - inverter { set group [clock_group [[$inst findITerm A] getNet]] }
      }
    }
  }
  set scan_clock_group($key) $group
  return $group
}

# SCAN PATH SOURCE
# Walks back from a net through buffers and inverters to the cell or port that
# drives it. Returns the kind, the instance or port, the inverters passed and
# the driving pin.
proc scan_source {net} {
  set inversions 0
  set visited {}
  while {$net ne "NULL"} {
    if {[dict exists $visited [$net getName]]} {
      return [list loop [$net getName] $inversions]
    }
    dict set visited [$net getName] 1
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      return [list undriven [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set kind [scan_cell_kind $inst]
    switch $kind {
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [list $kind $inst $inversions $driver]
      }
    }
  }
  return [list undriven "" $inversions]
}

# CHAINS
# Each chain is traced from its scan_out port back to its scan_in port, so the
# description follows the database and not the stitcher's intent. The result
# per chain: index, status, head port, lockup latch, flops from head to tail,
# the inversions from scan_in to each flop's SI, and those to scan_out.
proc scan_chains {block count} {
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chains [list $index "has no port scan_out\[$index\]" "" "" {} {} 0]
      continue
    }
    set flops {}
    set gaps {}
    set seen [dict create]
    set latch ""
    set head ""
    set status ok
    set net [$port getNet]

    # SCAN_OUT GATE
    # The chain passes the gate's tail input, which keeps the polarity
    global scan_out_gate
    set gate_passed 0
    if {[info exists scan_out_gate]} {
      lassign [scan_source $net] kind source passed
      if {$kind eq "logic" && [string map {\\ {}} [$source getName]] eq [format $scan_out_gate $index]} {
        set gate_passed $passed
        set net [[$source findITerm A] getNet]
      }
    }
    while {1} {
      lassign [scan_source $net] kind source passed
      lappend gaps [expr {$passed + $gate_passed}]
      set gate_passed 0
      if {$kind eq "scan_flop"} {
        if {[dict exists $seen $source]} {
          set status "loops at [string map {\\ {}} [$source getName]]"
          break
        }
        dict set seen $source 1
        lappend flops $source
        set net [[$source findITerm SI] getNet]
        if {$net eq "NULL"} {
          set status "has [string map {\\ {}} [$source getName]]/SI open"
          break
        }
      } elseif {$kind eq "latch" && $latch eq ""} {
        set latch $source
        set net [[$source findITerm D] getNet]
      } elseif {$kind eq "port"} {
        set head $source
        break
      } else {
        set name [string map {\\ {}} [expr {$kind in {loop undriven} ? $source : [$source getName]}]]
        set status "reaches $kind $name"
        break
      }
    }

    # Inversions from scan_in, counted from the head
    set gaps [lreverse $gaps]
    set polarity {}
    set inversions 0
    if {$latch ne ""} {
      incr inversions [lindex $gaps 0]
      set gaps [lrange $gaps 1 end]
    }
    incr inversions [lindex $gaps 0]
    foreach gap [lrange $gaps 1 end] {
      lappend polarity $inversions
      incr inversions [expr {1 + $gap}]
    }
    set latch_name [expr {$latch eq "" ? "" : [$latch getName]}]
    set flops [lreverse $flops]
    if {$status ne "ok"} {
      set polarity {}
      set inversions 0
    }
    lappend chains [list $index $status $head $latch_name $flops $polarity $inversions]
  }
  return $chains
}
