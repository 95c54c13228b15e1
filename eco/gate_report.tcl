source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/spares.tcl
source scripts/scan_trace.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TIMING AT SS
# Sign-off's own parasitics of the release, its functional constraints
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# FREE SPARES OF THE KINDS THE CHANGE TAKES
set free [dict create inv1 {} and2 {}]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}\[a-z\]\[0-9\]+_(\[a-z0-9\]+?)(_\[0-9\]+)?$" [$inst getName] -> kind] || ![dict exists $free $kind]} {
    continue
  }
  set used 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}

# An AND2 and its wire cost about 20 ps at SS, so a gate with less slack than
# this cannot take the change
set needed_ps 30.0
set short 0
foreach gate [macro_clock_gates] {
  set name [$gate getName]
  set path [lindex [find_timing_paths -to [get_pins $name/ENA] -scene ss -path_delay max] 0]
  set slack [get_property $path slack]
  lassign [centre $gate] x y
  set line [format "gate_report: %-48s ENA slack %6.1f ps at SS" [string map {\\ {}} $name] $slack]
  foreach kind {inv1 and2} {
    set best 1e12
    set best_name ""
    foreach spare [dict get $free $kind] {
      lassign [centre $spare] sx sy
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / $dbu}]
      if {$distance < $best} {
        set best $distance
        set best_name [$spare getName]
      }
    }
    if {$best_name eq ""} {
      append line ", no free $kind"
      set slack -1e12
    } else {
      append line [format ", %s %s %.1f um" $kind $best_name $best]
    }
  }
  if {$slack < $needed_ps} {
    append line ", cannot take the change"
    incr short
  }
  puts $line
}
puts "gate_report: [llength [macro_clock_gates]] macro clock gates, $short without $needed_ps ps of enable slack at SS or without free spares"
if {$short > 0} {
  exit 1
}
