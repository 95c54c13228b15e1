source $::env(BLOCK_DIR)/setup.tcl
source scripts/scan_trace.tcl
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build/3_stitch.odb"}]
read_db $database
set block [ord::get_db_block]
set groups {0 1 2 3}
set chains_per_group [expr {$scan_chains / [llength $groups]}]
set failures {}

proc verdict {check passed detail} {
  global failures
  if {$passed} {
    puts "check_scan: PASS $check: $detail"
  } else {
    puts "check_scan: FAIL $check: $detail"
    lappend failures $check
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc listing {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

# FLOPS AND THEIR GROUPS
# Spare flops hang on a group's clock and count in it, but stay off the chains
set spare_flop_name [string cat ^ $spare_prefix {[cgs][0-9]+_flop(_[0-9]+)?$}]
set flops {}
set spare_flops {}
set synchronisers {}
set unclocked {}
foreach inst [$block getInsts] {
  set kind [scan_cell_kind $inst]
  if {$kind ni {scan_flop flop}} {
    continue
  }
  lappend flops $inst
  if {[regexp $spare_flop_name [$inst getName]]} {
    lappend spare_flops $inst
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  set group_of($inst) $group
  if {$group < 0} {
    lappend unclocked [plain [$inst getName]]
  }
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      lappend synchronisers $inst
    }
  }
}
verdict clocks [expr {[llength $unclocked] == 0}] \
  "[llength $flops] flops, [llength $spare_flops] of them spare flops, [llength $unclocked] with a clock from no group mux[listing $unclocked]"

# CHAINS
set chains [scan_chains $block $scan_chains]
set broken {}
set on_chain [dict create]
foreach chain $chains {
  lassign $chain index status head latch members
  if {$status ne "ok"} {
    lappend broken "chain $index $status"
  }
  foreach inst $members {
    dict set on_chain $inst $index
  }
}
verdict chain_count [expr {[llength $chains] == $scan_chains && [llength $broken] == 0}] \
  "[expr {[llength $chains] - [llength $broken]}] of $scan_chains chains traced whole from scan_out to scan_in[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"

# EVERY FLOP ON A CHAIN
set missing {}
set plain_flops {}
set chained_synchronisers {}
set chained_spares {}
foreach inst $flops {
  if {$inst in $spare_flops} {
    if {[dict exists $on_chain $inst]} {
      lappend chained_spares [plain [$inst getName]]
    }
    continue
  }
  set excluded [expr {$inst in $synchronisers}]
  if {$excluded} {
    if {[dict exists $on_chain $inst] || [scan_cell_kind $inst] eq "scan_flop"} {
      lappend chained_synchronisers [plain [$inst getName]]
    }
    continue
  }
  if {[scan_cell_kind $inst] ne "scan_flop"} {
    lappend plain_flops [plain [$inst getName]]
  } elseif {![dict exists $on_chain $inst]} {
    lappend missing [plain [$inst getName]]
  }
}
verdict flops_on_chains [expr {[llength $missing] == 0 && [llength $plain_flops] == 0 && [llength $synchronisers] == $scan_excluded_count && [llength $chained_spares] == 0}] \
  "[dict size $on_chain] scan flops on chains, [llength $missing] scan flops off them[listing $missing], [llength $plain_flops] plain flops besides the exempt ones[listing $plain_flops], [llength $synchronisers] of $scan_excluded_count flops exempt by name ($scan_excluded), [llength $spare_flops] spare flops exempted by name, [llength $chained_spares] of them on a chain[listing $chained_spares]"
verdict exempt_flops [expr {[llength $chained_synchronisers] == 0}] \
  "the reset synchroniser and secure entry flops [join [lmap inst $synchronisers {plain [$inst getName]}]] are plain flops on no chain[expr {[llength $chained_synchronisers] ? ", except $chained_synchronisers" : ""}]"

# CHAIN GROUPS, PORTS AND LOCKUP LATCHES
set lengths {}
set misplaced {}
set mixed {}
set latch_faults {}
foreach chain $chains {
  lassign $chain index status head latch members
  if {$status ne "ok"} {
    continue
  }
  lappend lengths [llength $members]
  set expected [expr {$index / $chains_per_group}]
  set member_groups [lsort -unique [lmap inst $members {set group_of($inst)}]]
  if {[llength $member_groups] > 1} {
    lappend mixed "chain $index spans groups $member_groups"
  } elseif {$member_groups != $expected} {
    lappend misplaced "chain $index on scan_in\[$index\] is in group $member_groups, not $expected"
  }
  if {$head ne "scan_in\[$index\]"} {
    lappend misplaced "chain $index starts at $head"
  }
  set chain_in_group [expr {$index % $chains_per_group}]
  if {$expected == 0} {
    if {$latch ne ""} {
      lappend latch_faults "chain $index starts at latch $latch"
    }
  } elseif {$latch ne "u_lockup${expected}_${chain_in_group}.u_latch"} {
    lappend latch_faults "chain $index starts at [expr {$latch eq "" ? "no latch" : $latch}], not u_lockup${expected}_${chain_in_group}"
  } elseif {[clock_group [[[$block findInst $latch] findITerm CLK] getNet]] != 0} {
    lappend latch_faults "$latch is not clocked by group 0"
  }
}
verdict chain_ports [expr {[llength $misplaced] == 0}] \
  "chain c of group g on scan_in and scan_out 6g + c[expr {[llength $misplaced] ? ": [join $misplaced {, }]" : ""}]"
verdict chain_groups [expr {[llength $mixed] == 0}] \
  "no chain leaves its group[expr {[llength $mixed] ? ": [join $mixed {, }]" : ""}]"
verdict lockups [expr {[llength $latch_faults] == 0}] \
  "lockup latches on group 0's clock head the chains of groups 1 to 3 only[expr {[llength $latch_faults] ? ": [join $latch_faults {, }]" : ""}]"

# SCAN ENABLE
# Every SE hangs on the secure entry's OR of scan_en and its clear, which must
# take scan_en in its own polarity
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}
set shift_cell [find_cell $scan_shift_cell]
set shift_faults {}
if {$shift_cell eq "NULL" || ![regexp {^OR2} [[$shift_cell getMaster] getName]]} {
  lappend shift_faults "no OR2 cell $scan_shift_cell"
} else {
  lassign [scan_source [[$shift_cell findITerm A] getNet]] kind source inversions
  if {$kind ne "port" || $source ne $scan_enable_port || $inversions % 2 != 0} {
    lappend shift_faults "$scan_shift_cell/A is not on $scan_enable_port"
  }
  lassign [scan_source [[$shift_cell findITerm B] getNet]] kind source inversions
  if {$kind ne "logic" || [plain [$source getName]] ne "u_secure.u_clearing" || $inversions != 0} {
    lappend shift_faults "$scan_shift_cell/B is not the clear"
  }
}
verdict scan_shift [expr {[llength $shift_faults] == 0}] \
  "$scan_shift_cell takes $scan_enable_port and the clear[expr {[llength $shift_faults] ? ": [join $shift_faults {, }]" : ""}]"

set off_enable {}
foreach inst [dict keys $on_chain] {
  lassign [scan_source [[$inst findITerm SE] getNet]] kind source inversions
  if {$source ne $shift_cell || $inversions % 2 != 0} {
    lappend off_enable [plain [$inst getName]]
  }
}
verdict scan_enable [expr {[llength $off_enable] == 0 && $shift_cell ne "NULL"}] \
  "[llength $off_enable] scan flops with SE off $scan_shift_cell[listing $off_enable]"

# SCAN_OUT GATES
# Each scan_out port is driven through buffers by its gate, whose tail input
# the chain trace passes and whose other input is the secure entry's enable
set out_enable [find_cell $scan_out_enable_cell]
set gate_faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend gate_faults "scan_out\[$index\] missing"
    continue
  }
  lassign [scan_source [$port getNet]] kind source inversions
  set name [format $scan_out_gate $index]
  if {$kind ne "logic" || [plain [$source getName]] ne $name || $inversions != 0} {
    lappend gate_faults "scan_out\[$index\] not driven by $name"
    continue
  }
  if {![regexp {^AND2} [[$source getMaster] getName]]} {
    lappend gate_faults "$name is no AND2"
    continue
  }
  lassign [scan_source [[$source findITerm B] getNet]] kind enable inversions
  if {$out_enable eq "NULL" || $enable ne $out_enable || $inversions != 0} {
    lappend gate_faults "$name/B is not on $scan_out_enable_cell"
  }
}
verdict scan_out_gates [expr {[llength $gate_faults] == 0}] \
  "$scan_chains scan_out ports each through its gate, enabled by $scan_out_enable_cell[listing $gate_faults]"

# FLUSH LENGTH
# The clear flushes the chains in 2,048 clk edges, and an SI path may take up
# to six of them, so no chain may exceed 341 flops
set flush_limit [expr {2048 / 6}]
set long_chains {}
foreach chain $chains {
  lassign $chain index status head latch members
  if {[llength $members] > $flush_limit} {
    lappend long_chains "chain $index [llength $members]"
  }
}
verdict flush_length [expr {[llength $long_chains] == 0 && [llength $chains] == $scan_chains}] \
  "every chain within $flush_limit flops, the clear's flush[listing $long_chains]"

# The shift constraints drop the hold checks of every clock gate enable,
# because SE holds the gates open in shift. SE must therefore come from
# scan_en in its own polarity. A gate that clocks only macros may instead
# have SE tied low and ENA held low by scan_en, so that no macro sees an edge
# in shift. ENA then comes from an AND-type cell with one input on inverted
# scan_en, or from a NOR-type cell with one input on scan_en, and the cell's
# other inputs carry the old enable from logic. An OR or NAND cell behind an
# odd number of inverters is the same NOR or AND (the PN store's gates, whose
# enable also takes the clear). A gate that clocks flops keeps SE on scan_en,
# or its flops would not shift.
proc gated_enable {net} {
  global scan_enable_port
  lassign [scan_source $net] kind inst inversions
  if {$kind ne "logic"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  set odd [expr {$inversions % 2}]
  if {[regexp {^AND[0-9]} $master] && !$odd || [regexp {^NAND[0-9]} $master] && $odd} {
    set form AND
  } elseif {[regexp {^NOR[0-9]} $master] && !$odd || [regexp {^OR[0-9]} $master] && $odd} {
    set form NOR
  } else {
    return ""
  }
  set on_enable 0
  set others 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [scan_source [$iterm getNet]] source_kind source source_inversions
    if {$source_kind eq "port" && $source eq $scan_enable_port} {
      if {($source_inversions % 2 == 1) != ($form eq "AND")} {
        return ""
      }
      incr on_enable
    } elseif {$source_kind in {port tie undriven loop}} {
      return ""
    } else {
      incr others
    }
  }
  return [expr {$on_enable == 1 && $others > 0 ? $form : ""}]
}

# The cells that a gate's clock output reaches through buffers and inverters
proc clock_loads {net} {
  set loads {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_cell_kind $inst] in {buffer inverter}} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

set gates 0
set on_scan_enable 0
set forms [dict create AND 0 NOR 0]
set off_gate {}
foreach inst [$block getInsts] {
  if {[scan_cell_kind $inst] ne "clock_gate"} {
    continue
  }
  incr gates
  set name [plain [$inst getName]]
  set pin [$inst findITerm SE]
  lassign [scan_source [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]] kind source inversions
  if {$kind eq "logic" && $source eq $shift_cell && $inversions % 2 == 0} {
    incr on_scan_enable
    continue
  }
  if {$kind ne "tie" || $inversions != 0 || ![string match TIELO* [[$source getMaster] getName]]} {
    lappend off_gate "$name SE not on $scan_shift_cell"
    continue
  }
  set loads [clock_loads [[$inst findITerm GCLK] getNet]]
  set macros [lsearch -all -inline -exact [lmap load $loads {scan_cell_kind $load}] macro]
  if {[llength $loads] == 0 || [llength $macros] != [llength $loads]} {
    lappend off_gate "$name SE tied low but clocks [expr {[llength $loads] - [llength $macros]}] cells other than macros"
    continue
  }
  set form [gated_enable [[$inst findITerm ENA] getNet]]
  if {$form eq ""} {
    lappend off_gate "$name SE tied low with ENA not gated by $scan_enable_port"
    continue
  }
  dict incr forms $form
}
set tied [expr {[dict get $forms AND] + [dict get $forms NOR]}]
verdict gate_scan_enable [expr {$gates > 0 && [llength $off_gate] == 0}] \
  "$gates clock gates: $on_scan_enable with SE on $scan_shift_cell through buffers and an even number of inverters, $tied macro gates with SE tied low and ENA held low by $scan_enable_port ([dict get $forms AND] AND-type with inverted $scan_enable_port, [dict get $forms NOR] NOR-type with $scan_enable_port), [llength $off_gate] in neither form[listing $off_gate]"

# BALANCE
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict balance [expr {$longest <= 1.05 * $shortest}] \
    [format "chain lengths %d to %d, longest %.1f%% over shortest (limit 5%%), lengths %s" \
      $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] [join $lengths { }]]
}

# GROUP SIZES
# Every flop counts in the group of its clock, the synchronisers and spare
# flops too. A quarter is rounded up, since a count that is no multiple of
# four leaves one group over an exact quarter in any split.
set total [llength $flops]
set limit [expr {($total + 3) / 4}]
set oversized {}
set figures {}
foreach group $groups {
  set count 0
  foreach inst $flops {
    if {$group_of($inst) == $group} {
      incr count
    }
  }
  lappend figures [format "group %d %d (%.1f%%)" $group $count [expr {100.0 * $count / max(1, $total)}]]
  if {$count > $limit} {
    lappend oversized $group
  }
}
verdict group_sizes [expr {[llength $oversized] == 0}] \
  "at most a quarter of $total flops ($limit) a group, [llength $spare_flops] spare flops counted: [join $figures {, }][expr {[llength $oversized] ? ", over in groups $oversized" : ""}]"

# SOURCE GROUPS OF EVERY NET
# Each net gets the set of groups whose flops or macro outputs reach it
# through combinational logic, as a bit mask. Scan inputs, clocks, ports and
# lockup latches start no functional path.
proc macro_pin_group {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set clock clk
  if {[$inst findITerm rclk] ne "NULL"} {
    set clock [expr {[string match r* $pin] ? "rclk" : "wclk"}]
  }
  set clock_pin [$inst findITerm $clock]
  if {$clock_pin eq "NULL"} {
    error "check_scan: [$inst getName] has no pin $clock for $pin"
  }
  return [clock_group [$clock_pin getNet]]
}

proc source_mask {net} {
  global mask_of
  set key [$net getName]
  if {[info exists mask_of($key)]} {
    return $mask_of($key)
  }
  set mask_of($key) 0
  set mask 0
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    switch [scan_cell_kind $inst] {
      scan_flop - flop {
        set group [clock_group [[$inst findITerm CLK] getNet]]
        if {$group < 0} {
          global unjudged
          dict set unjudged [plain [$inst getName]] 1
        } else {
          set mask [expr {1 << $group}]
        }
      }
      macro {
        set mask [expr {1 << [macro_pin_group $driver]}]
      }
      buffer - inverter - logic {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set mask [expr {$mask | [source_mask [$iterm getNet]]}]
          }
        }
      }
    }
  }
  set mask_of($key) $mask
  return $mask
}

# Names the flops and macro pins of lower groups in the cone of a net
proc lower_sources {net group limit} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0 && [llength $found] < $limit} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    switch [scan_cell_kind $inst] {
      scan_flop - flop {
        set source [clock_group [[$inst findITerm CLK] getNet]]
        if {$source < $group} {
          lappend found "[plain [$inst getName]] (group $source)"
        }
      }
      macro {
        set source [macro_pin_group $driver]
        if {$source < $group} {
          lappend found "[plain [$inst getName]]/[[$driver getMTerm] getName] (group $source)"
        }
      }
      buffer - inverter - logic {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
  return $found
}

# Names the first gate behind a net and the groups that reach each of its inputs
proc first_gate {net} {
  while {[set driver [scan_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[scan_cell_kind $inst] ni {buffer inverter}} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    return "no gate"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set mask [source_mask [$iterm getNet]]
      set reached {}
      foreach group {0 1 2 3} {
        if {$mask & (1 << $group)} {
          lappend reached $group
        }
      }
      lappend inputs "[[$iterm getMTerm] getName] from [expr {$reached eq "" ? "no group" : "group [join $reached +]"}]"
    }
  }
  return "[[$inst getMaster] getName] [plain [$inst getName]] ([join $inputs {, }])"
}

# BACKWARD CROSSINGS
# Endpoints are flop D pins, macro inputs and clock gate enables. A crossing
# from a lower group must reach its endpoint from one flop or macro output
# through nothing but buffers and inverters, from the group just below.
set endpoints {}
foreach inst [$block getInsts] {
  switch [scan_cell_kind $inst] {
    scan_flop - flop {
      lappend endpoints [list [$inst findITerm D] [clock_group [[$inst findITerm CLK] getNet]]]
    }
    clock_gate {
      lappend endpoints [list [$inst findITerm ENA] [clock_group [[$inst findITerm CLK] getNet]]]
    }
    macro {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && ![regexp {clk$} $pin]} {
          lappend endpoints [list $iterm [macro_pin_group $iterm]]
        }
      }
    }
  }
}
# A flop that no group clocks fails the clocks item, and its crossings cannot
# be judged, so it fails this one as well
set allowed [dict create]
set violations {}
set unjudged [dict create]
foreach endpoint $endpoints {
  lassign $endpoint iterm group
  set net [$iterm getNet]
  if {$group < 0} {
    dict set unjudged [plain [[$iterm getInst] getName]] 1
    continue
  }
  if {$net eq "NULL" || $group < 1} {
    continue
  }
  set lower [expr {[source_mask $net] & ((1 << $group) - 1)}]
  if {$lower == 0} {
    continue
  }
  set target "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] (group $group)"
  lassign [scan_source $net] kind source passed driver
  if {$kind in {scan_flop flop}} {
    set from [clock_group [[$source findITerm CLK] getNet]]
    set source_name [plain [$source getName]]
  } elseif {$kind eq "macro"} {
    set from [macro_pin_group $driver]
    set source_name [plain [$source getName]]
  } else {
    set from ""
  }
  if {$from ne "" && $from == $group - 1} {
    dict incr allowed "$from to $group"
  } elseif {$from ne ""} {
    lappend violations "$target from $source_name (group $from) crosses [expr {$group - $from}] group boundaries"
  } else {
    lappend violations "$target has logic between it and [join [lower_sources $net $group 3] {, }]: [first_gate $net]"
  }
}
file mkdir $build/reports
set report [open $build/reports/check_scan_crossings.txt w]
foreach line $violations {
  puts $report $line
}
close $report
set direct [join [lmap pair [lsort [dict keys $allowed]] {format "%s: %d" $pair [dict get $allowed $pair]}] {, }]
verdict crossings [expr {[llength $violations] == 0 && [dict size $unjudged] == 0}] \
  "[llength $endpoints] endpoints, direct backward crossings by group ([expr {$direct eq "" ? "none" : $direct}]), [llength $violations] breaking the rule, listed in $build/reports/check_scan_crossings.txt, [dict size $unjudged] flops in no group not judged[listing [dict keys $unjudged]]"
foreach line [lrange $violations 0 19] {
  puts "check_scan:   $line"
}

# RESULT
if {[llength $failures] > 0} {
  error "check_scan: [llength $failures] checks failed: $failures"
}
puts "check_scan: all checks pass on $database"
