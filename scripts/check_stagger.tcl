set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_stagger: $failures checks failed"
    exit 1
  }
  puts "check_stagger: all checks passed"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# LIBRARIES OF ONE CORNER
# Generated-clock latencies mix corners when several are loaded, so the
# session defines only the corner it measures. That corner is kept in scene,
# because setup.tcl loops over its corners with a variable named corner.
set scene [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "none"}]
set label stagger_$scene
if {[catch {
  source [setting BLOCK_DIR]/setup.tcl
  source [setting FLOW_DIR]/checks.tcl
  if {$scene ni $corners} {
    error "CORNER must be one of $corners"
  }
  set_thread_count [setting THREADS]

  # Library warnings that the flow suppresses too
  suppress_message STA 1212
  suppress_message STA 1111

  define_corners $scene
  foreach path [concat $lib_files($scene) $macro_libs] {
    read_liberty $path
  }
} message]} {
  report $label 0 "cannot load the settings: $message"
  finish
}

# DESIGN AND CONSTRAINTS
# The flow's shift constraints leave scan_en free, so the registers behind
# clock gates get clock arrivals. The SPEF follows the SDC, whose loads it
# would otherwise miss.
set sdc_path [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/txsec_flow_shift.sdc"}]
if {[catch {
  set odb_path [setting CHECK_ODB]
  set spef_path [setting CHECK_SPEF]
  foreach path [list $odb_path $spef_path $sdc_path] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  read_db $odb_path
  source $::env(BLOCK_DIR)/clock.tcl
  set ::clock_tree_built 1
  read_constraints $sdc_path
  set_propagated_clock [all_clocks]
  # A SPEF of another database leaves nets without parasitics and only warns
  utl::teeStringBegin
  set failed [catch {read_spef $spef_path} spef_error]
  set spef_log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $spef_log]
  if {$failed || [llength $warnings] > 0} {
    error "read_spef of $spef_path: [expr {$failed ? $spef_error : "[llength $warnings] warnings, first [lindex $warnings 0]"}]"
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
} message]} {
  report $label 0 "cannot time the design: $message"
  finish
}
set block [ord::get_db_block]

# GROUP TREES
# A group's tree is followed from its mux through buffers, inverters and
# clock gates, as the clock-tree stage does. Dummy loads drive no net.
proc group_sinks {mux} {
  set root [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
  set sinks {}
  set seen [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Transition that clocks a flop, or empty for latches, macros and gates
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Early and late arrival in ps of the rising edge of clock at the pin, for
# the given transition at the pin
proc arrivals {pin clock transition} {
  set mark [expr {$transition eq "rise" ? "^" : "v"}]
  set edge_time [[sta::find_clock $clock] time rise]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> name source_mark]} {
        continue
      }
      if {$name ne $clock || $source_mark ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$side eq "min"} {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    error "[sta::get_full_name $pin] has no rising-edge arrival of $clock"
  }
  return [list $early $late]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# TAPS
# Tap g is the driver of the net that reaches the B1 input of group g's mux:
# the scan_clk port for group 0 and a cell of the delay line otherwise. The
# cells from tap g to tap g + 1 form one step.
proc tap_of {mux} {
  set net [[[[ord::get_db_block] findInst $mux] findITerm B1] getNet]
  if {$net eq "NULL"} {
    error "$mux/B1 is open"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [list $net [$driver getName /]]
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    error "$mux/B1 is driven by neither a cell nor one port"
  }
  return [list $net [[lindex $ports 0] getName]]
}

proc step_cells {from_net to_net} {
  set cells 0
  set net $to_net
  while {$net ne $from_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $cells > 100} {
      return -1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
    incr cells
  }
  return $cells
}

# ARRIVALS
# Flop arrivals of every group, early and late, from the SDC's derates
set problems {}
set groups [llength $group_muxes]
for {set group 0} {$group < $groups} {incr group} {
  set mux [lindex $group_muxes $group]
  set clock shift_clk$group
  set flops($group) {}
  set others($group) 0
  if {[catch {
    lassign [tap_of $mux] tap_net($group) tap_name($group)
    lassign [arrivals [sta::find_pin $tap_name($group)] scan_clk rise] tap_early($group) tap_late($group)
    foreach iterm [group_sinks $mux] {
      set pin [sta::find_pin [$iterm getName /]]
      if {[[[$iterm getInst] getMaster] isBlock] || $pin eq "NULL"} {
        incr others($group)
        continue
      }
      set edge [active_edge $pin]
      if {$edge eq ""} {
        incr others($group)
        continue
      }
      lassign [arrivals $pin $clock $edge] early late
      lappend flops($group) [list [plain_name [$iterm getName /]] $early $late]
    }
    if {[llength $flops($group)] == 0} {
      error "no flops below $mux"
    }
  } message]} {
    lappend problems "group $group: $message"
    continue
  }
  set earliest [lindex [lsort -real -index 1 $flops($group)] 0]
  set latest [lindex [lsort -real -index 2 $flops($group)] end]
  puts [format "stagger: %s group %d tap %s early %.1f late %.1f ps, %d flops from %.1f (early, %s) to %.1f ps (late, %s), %d other sinks" \
    $scene $group [plain_name $tap_name($group)] $tap_early($group) $tap_late($group) [llength $flops($group)] \
    [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 2] [lindex $latest 0] $others($group)]
}

set design_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr design_flops
  }
}
set tree_flops 0
for {set group 0} {$group < $groups} {incr group} {
  incr tree_flops [llength $flops($group)]
}
puts "stagger: $scene $tree_flops flops in the group trees, $design_flops flop instances in the design"

# STAGGER
# Group g late against group g + 1 early, both counted from tap g, so the
# derates cancel on the line that the two groups share up to that tap:
# 0.95 (s + T_g+1) - 1.05 T_g >= 250 ps
set required 250.0
if {[info exists ::env(STAGGER_REQUIRED_PS)] && $::env(STAGGER_REQUIRED_PS) ne ""} {
  set required $::env(STAGGER_REQUIRED_PS)
}
for {set group 0} {$group < $groups - 1} {incr group} {
  set next [expr {$group + 1}]
  set name ${label}_$group$next
  set broken [lsearch -all -inline -regexp $problems "^group ($group|$next):"]
  if {[llength $broken] > 0} {
    report $name 0 "cannot be judged: [join $broken {; }]"
    continue
  }
  set cells [step_cells $tap_net($group) $tap_net($next)]
  if {$cells < 0} {
    report $name 0 "cannot be judged: tap $next is not reached from tap $group through single-input cells"
    continue
  }
  set late {}
  foreach flop $flops($group) {
    lappend late [list [lindex $flop 0] [expr {[lindex $flop 2] - $tap_late($group)}]]
  }
  set early {}
  foreach flop $flops($next) {
    lappend early [list [lindex $flop 0] [expr {[lindex $flop 1] - $tap_early($group)}]]
  }
  lassign [lindex [lsort -real -index 1 $late] end] late_flop late_time
  lassign [lindex [lsort -real -index 1 $early] 0] early_flop early_time
  set stagger [expr {$early_time - $late_time}]
  report $name [expr {$stagger >= $required}] [format \
    "stagger %.1f ps, required %.1f ps: group %d earliest flop %s at %.1f ps (early), group %d latest flop %s at %.1f ps (late), both from tap %d (%s); step of %d %s, %d and %d flops" \
    $stagger $required $next $early_flop $early_time $group $late_flop $late_time $group \
    [plain_name $tap_name($group)] $cells [expr {$cells == 1 ? "cell" : "cells"}] \
    [llength $flops($group)] [llength $flops($next)]]
}

# SCAN ENABLE SETTLE
# The test controller keeps both clocks stopped for one scan_clk period after
# each change of scan_en, so scan_en must reach every pin that it switches
# within that time, less the pin's own setup. The search follows scan_en from
# the port through every combinational cell, which takes in the macro clock
# gates' ENA logic, the secure entry's shift cell with the whole SE tree
# behind it, and the logic of the clear's counter and done flag. It stops at
# the group muxes and at flops, latches, clock gates and macros. The select
# gates of the group muxes are followed to the mux inputs that they drive.
proc combinational {master} {
  global combinational_masters
  if {![info exists combinational_masters($master)]} {
    set roles {}
    foreach cell [get_lib_cells -quiet */$master] {
      foreach arcs [$cell timing_arc_sets] {
        lappend roles [$arcs role]
      }
    }
    set combinational_masters($master) [expr {[lsort -unique $roles] eq "combinational"}]
  }
  return $combinational_masters($master)
}

# Each sink is its kind, its pin and whether the search reached it through
# the shift cell
proc enable_sinks {port shift_cell muxes {macros 0}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no connected port $port"
  }
  set mux_blocks [lmap mux $muxes {regsub {\.[^.]*$} $mux {}}]
  set sinks {}
  set select_outputs {}
  set seen [dict create]
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net behind
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$name in $muxes} {
        lappend sinks [list mux $iterm $behind]
      } elseif {[string match ICG* $master] && $pin in {SE ENA}} {
        lappend sinks [list [expr {$pin eq "SE" ? "gate" : "enable"}] $iterm $behind]
      } elseif {[string match SDF* $master] && $pin eq "SE"} {
        lappend sinks [list flop $iterm $behind]
      } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
        lappend sinks [list data $iterm $behind]
      } elseif {$macros && [[$inst getMaster] isBlock]} {
        lappend sinks [list macro $iterm $behind]
      } elseif {![[$inst getMaster] isBlock] && [combinational $master]} {
        set select [expr {[regsub {\.[^.]*$} $name {}] in $mux_blocks && ![regexp {^(BUF|HB|INV)} $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            if {$select} {
              lappend select_outputs [$output getName /]
            }
            lappend queue [list [$output getNet] [expr {$behind || [plain_name $name] eq $shift_cell}]]
          }
        }
      } else {
        lappend sinks [list other $iterm $behind]
      }
    }
  }
  return [list $sinks $select_outputs]
}

# Latest arrival in ps of a rise or fall at the port, counted from the port's
# own arrival, so that its input delay drops out
proc enable_arrival {pin port} {
  set latest ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[sta::get_full_name [$start pin]] ne $port} {
        continue
      }
      set time [expr {([$path arrival] - [$start arrival]) * 1e12}]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
    $paths finish
  }
  return $latest
}

# Largest setup in ps of any check arc into the pin, at its slews, or 0
proc pin_setup {pin} {
  set setup 0.0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "setup"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      foreach delay [$edge arc_delays $arc] {
        set setup [expr {max($setup, $delay * 1e12)}]
      }
    }
  }
  $edges finish
  return $setup
}

set item scan_enable_settle_$scene
if {[catch {
  set settle [expr {[[sta::find_clock scan_clk] period] * 1e12}]
  lassign [enable_sinks $scan_enable_port $scan_shift_cell $group_muxes] sinks select_outputs
  set timed [lsearch -all -inline -not -index 0 $sinks other]
  if {[llength $timed] == 0} {
    error "$scan_enable_port reaches no SE pin and no clock mux"
  }
  if {[llength [lsearch -all -index 2 $timed 1]] == 0} {
    error "$scan_enable_port reaches no SE pin through $scan_shift_cell"
  }

  # The flow's shift constraints hold the select gates' outputs constant,
  # which stops the timing there, and hold the secure entry's done flag,
  # which stops it in the clear's counter logic. The cases are lifted only
  # now, after the stagger is measured, because the mux inputs behind the
  # gates and the flops of the clear must settle too.
  foreach pin $select_outputs {
    unset_case_analysis [get_pins $pin]
  }
  foreach sink [lsearch -all -inline -index 0 $sinks data] {
    foreach output [[[lindex $sink 1] getInst] getITerms] {
      if {[$output isOutputSignal]} {
        unset_case_analysis [sta::find_pin [$output getName /]]
      }
    }
  }
  sta::worst_slack_cmd max

  set results {}
  set untimed {}
  foreach sink $timed {
    lassign $sink kind iterm behind
    set pin_name [plain_name [$iterm getName /]]
    set pin [sta::find_pin [$iterm getName /]]
    set arrival [expr {$pin eq "NULL" ? "" : [enable_arrival $pin $scan_enable_port]}]
    if {$arrival eq ""} {
      lappend untimed $pin_name
      continue
    }
    set setup [pin_setup $pin]
    lappend results [list $pin_name $kind $arrival $setup [expr {$settle - $setup - $arrival}]]
  }
  if {[llength $untimed] > 0} {
    error "no arrival from $scan_enable_port at [llength $untimed] of [llength $timed] pins ([join [lrange $untimed 0 2] {, }])"
  }
} message]} {
  report $item 0 "cannot be judged: $message"
  finish
}

set counts {}
foreach kind {flop gate data enable mux other} {
  dict set counts $kind [llength [lsearch -all -index 0 $sinks $kind]]
}
set behind_shift [llength [lsearch -all -index 2 $timed 1]]
foreach kind {flop gate data enable mux} {
  set of_kind [lsearch -all -inline -index 1 $results $kind]
  if {[llength $of_kind] > 0} {
    lassign [lindex [lsort -real -index 2 $of_kind] end] pin_name kind arrival setup
    puts [format "settle: %s latest %s pin %s at %.1f ps, setup %.1f ps" $scene $kind $pin_name $arrival $setup]
  }
}
lassign [lindex [lsort -real -index 4 $results] 0] worst_pin worst_kind worst_arrival worst_setup worst_margin
report $item [expr {$worst_margin > 0}] [format \
  "margin %.1f ps at %s, reached %.1f ps after %s, with a setup of %.1f ps against the settle time of %.0f ps; %d scan flop SE, %d clock gate SE, %d flop D, %d clock gate ENA and %d clock mux select pins, %d of them through %s, %d other loads; the setup is the pin's largest Liberty setup arc at its slews, none at the mux inputs" \
  $worst_margin $worst_pin $worst_arrival $scan_enable_port $worst_setup $settle \
  [dict get $counts flop] [dict get $counts gate] [dict get $counts data] [dict get $counts enable] [dict get $counts mux] \
  $behind_shift $scan_shift_cell [dict get $counts other]]

# SCAN MODE SETTLE
# Both clocks also stay stopped for one scan_clk period after scan_mode rises.
# scan_mode enters the clear's clearing gate without a register, and through
# it every macro override and the shift cell with the SE tree behind it, so
# the clear's first edges need all of those settled. The same search runs from
# scan_mode, with the macros' input pins as sinks of their own. scan_en is low
# when scan_mode rises, so it is held at 0, and a sink that this leaves
# constant (the group mux inputs) does not switch.
set mode_port scan_mode
set item scan_mode_settle_$scene
if {[catch {
  unset_case_analysis [get_ports $mode_port]
  set_case_analysis 0 [get_ports $scan_enable_port]
  sta::worst_slack_cmd max
  lassign [enable_sinks $mode_port $scan_shift_cell $group_muxes 1] sinks
  set timed [lsearch -all -inline -not -index 0 $sinks other]
  if {[llength [lsearch -all -index 2 $timed 1]] == 0} {
    error "$mode_port reaches no SE pin through $scan_shift_cell"
  }
  if {[llength [lsearch -all -index 0 $timed macro]] == 0} {
    error "$mode_port reaches no macro pin"
  }

  set results {}
  set untimed {}
  set held 0
  foreach sink $timed {
    lassign $sink kind iterm behind
    set pin_name [plain_name [$iterm getName /]]
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
      continue
    }
    set arrival [expr {$pin eq "NULL" ? "" : [enable_arrival $pin $mode_port]}]
    if {$arrival eq ""} {
      lappend untimed $pin_name
      continue
    }
    set setup [pin_setup $pin]
    lappend results [list $pin_name $kind $arrival $setup [expr {$settle - $setup - $arrival}]]
  }
  if {[llength $untimed] > 0} {
    error "no arrival from $mode_port at [llength $untimed] of [llength $timed] pins ([join [lrange $untimed 0 2] {, }])"
  }
  foreach kind {flop macro} {
    if {[llength [lsearch -all -index 1 $results $kind]] == 0} {
      error "$mode_port switches no $kind pin with $scan_enable_port low"
    }
  }
} message]} {
  report $item 0 "cannot be judged: $message"
  finish
}

set counts {}
foreach kind {flop gate data enable mux macro other} {
  dict set counts $kind [llength [lsearch -all -index 0 $sinks $kind]]
}
set behind_shift [llength [lsearch -all -index 2 $timed 1]]
foreach kind {flop gate data enable mux macro} {
  set of_kind [lsearch -all -inline -index 1 $results $kind]
  if {[llength $of_kind] > 0} {
    lassign [lindex [lsort -real -index 2 $of_kind] end] pin_name kind arrival setup
    puts [format "settle: %s from %s latest %s pin %s at %.1f ps, setup %.1f ps" $scene $mode_port $kind $pin_name $arrival $setup]
  }
}
lassign [lindex [lsort -real -index 4 $results] 0] worst_pin worst_kind worst_arrival worst_setup worst_margin
report $item [expr {$worst_margin > 0}] [format \
  "margin %.1f ps at %s, reached %.1f ps after %s, with a setup of %.1f ps against the settle time of %.0f ps; %d scan flop SE, %d clock gate SE, %d flop D, %d clock gate ENA, %d clock mux select and %d macro input pins, %d of them through %s, %d held constant with %s low, %d other loads; the setup is the pin's largest Liberty setup arc at its slews, none at the mux inputs" \
  $worst_margin $worst_pin $worst_arrival $mode_port $worst_setup $settle \
  [dict get $counts flop] [dict get $counts gate] [dict get $counts data] [dict get $counts enable] [dict get $counts mux] \
  [dict get $counts macro] $behind_shift $scan_shift_cell $held $scan_enable_port [dict get $counts other]]

finish
