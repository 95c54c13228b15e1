proc fail {message} {
  puts "clock_network: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# FILES
# Shift mode runs in a session of its own ahead of the functional one, which
# reads its results and writes the reports
set build [setting BUILD_DIR]
set mode [setting NETWORK_MODE func]
if {$mode ni {func shift}} {
  fail "NETWORK_MODE is $mode, not func or shift"
}
source [setting BLOCK_DIR]/setup.tcl
set odb_path [setting NETWORK_DB $build/6_final.odb]
set spef_path [setting NETWORK_SPEF $build/6_final.spef]
set sdc_path constraints/${design}_$mode.sdc
set reports $build/reports
set shift_data $reports/clock_network_shift.data
set text_path $reports/clock_network.txt
set table_path $reports/clock_network.rst

# A failed run must not leave the reports of an earlier one behind
file mkdir $reports
file delete $text_path $table_path
set inputs [list $odb_path $spef_path $sdc_path]
if {$mode eq "shift"} {
  file delete $shift_data
} else {
  set activity_path [setting NETWORK_ACTIVITY]
  set signoff_path [setting NETWORK_SIGNOFF]
  set limits_path [setting NETWORK_LIMITS signoff/$design.limits.toml]
  lappend inputs $activity_path $signoff_path $limits_path
}

# SHIFT MODE RESULTS
# Taken over and removed before anything else can fail
if {$mode eq "func"} {
  if {![file readable $shift_data]} {
    fail "no shift mode results at $shift_data, run the shift session first"
  }
  set handle [open $shift_data]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  file delete $shift_data
  set shift_worst {}
  foreach line $lines {
    switch [lindex $line 0] {
      source {
        if {[lrange $line 1 end] ne [list $odb_path $spef_path]} {
          fail "the shift mode results are for [lrange $line 1 end]"
        }
      }
      pins {
        lassign [lrange $line 1 end] shift_pins shift_over
      }
      worst {
        lappend shift_worst [lrange $line 1 end]
      }
      default {
        fail "unexpected line in $shift_data: $line"
      }
    }
  }
  if {![info exists shift_pins] || [llength $shift_worst] == 0} {
    fail "$shift_data holds no shift mode slews"
  }
}

foreach path $inputs {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# LIBRARIES AND DESIGN
# Shift mode has generated clocks, whose latencies mix corners when several
# are loaded, so its session holds SS alone
if {[catch {
  if {$mode eq "func"} {
    source [setting FLOW_DIR]/load.tcl
    set session_corners {ss tt ff}
  } else {
    set_thread_count [setting THREADS]
    suppress_message STA 1212
    suppress_message STA 1111
    define_corners ss
    foreach path [concat $lib_files(ss) $macro_libs] {
      read_liberty -corner ss $path
    }
    set session_corners ss
  }
  source [setting FLOW_DIR]/checks.tcl
  read_db $odb_path
  source [setting BLOCK_DIR]/clock.tcl
} message]} {
  fail "cannot load the design: $message"
}
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# A SPEF of another database leaves nets without parasitics and only warns,
# so its warnings fail the run. The port budgets' reference register is
# chosen when the SDC is read, so the parasitics come first, and again after
# it for the ports' loads.
proc annotate {corner} {
  global spef_path
  utl::teeStringBegin
  set failed [catch {read_spef -corner $corner $spef_path} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $log]
  if {$failed || [llength $warnings] > 0} {
    error "read_spef -corner $corner $spef_path: [expr {$failed ? $message : "[llength $warnings] warnings, first [lindex $warnings 0]"}]"
  }
}

if {[catch {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [join $session_corners " "]
  set ::clock_tree_built 1
  foreach corner $session_corners {
    annotate $corner
  }
  read_constraints $sdc_path
  set_propagated_clock [all_clocks]
  foreach corner $session_corners {
    annotate $corner
  }
} message]} {
  fail "cannot time the design: $message"
}

# ANNOTATION
# Extraction writes nothing for a net without loads, so only drivers with a
# load count as unannotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set summaries 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr summaries
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    fail "unparsed line of report_parasitic_annotation: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  set connected 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    $others next
    incr connected
  }
  $others finish
  if {$connected > 1} {
    lappend unannotated $name
  }
}
if {$summaries != 2} {
  fail "report_parasitic_annotation gave $summaries of its 2 summary lines"
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] driven nets have no parasitics in $spef_path, first at [lindex $unannotated 0]"
}
puts "clock_network: $mode mode, every driven net is annotated from $spef_path"
sta::worst_slack_cmd max

# CLOCK NETWORK
# Followed from the clock ports through buffers, inverters, delay cells, clock
# gates (by their gated output) and the group muxes, as the clock-tree stage
# does. The dummy loads of the tree builder drive no net.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [plain_name [sta::get_full_name $pin]] 1
}

proc sink_kind {iterm} {
  global register_pins macro_clock_pins
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[[$iterm getMTerm] getName] in $macro_clock_pins ? "macro" : "other"}]
  }
  if {![dict exists $register_pins [plain_name [$iterm getName /]]]} {
    return other
  }
  return [expr {[regexp {^(DLL|DHL)} [$master getName]] ? "latch" : "register"}]
}

proc clock_network {} {
  global block group_muxes
  set queue {}
  foreach port {clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on the clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  set nets [dict create]
  set cells [dict create]
  set sinks [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain_name [$inst getName]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        dict set cells $name $master
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set cells $name $master
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$name in $group_muxes} {
        dict set cells $name $master
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        dict set sinks [$iterm getName /] [sink_kind $iterm]
      }
    }
  }
  return [list $nets $cells $sinks]
}

lassign [clock_network] network_nets network_cells network_sinks
set sink_counts [dict create register 0 latch 0 macro 0 other 0]
dict for {name kind} $network_sinks {
  dict incr sink_counts $kind
}
if {[dict get $sink_counts register] == 0 || [dict get $sink_counts macro] == 0} {
  fail "the clock network reaches [dict get $sink_counts register] register and [dict get $sink_counts macro] macro clock pins"
}
puts "clock_network: $mode mode, [dict size $network_nets] clock nets, [dict size $network_cells] clock cells,\
  [dict get $sink_counts register] register, [dict get $sink_counts latch] latch, [dict get $sink_counts macro] macro and\
  [dict get $sink_counts other] other clock pins"

# SLEW
# The larger of rise and fall, late, in ps
proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    error "[sta::get_full_name $pin] has no timing vertex"
  }
  set slew 0.0
  foreach edge {rise fall} {
    set value [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3]
    if {![string is double -strict $value]} {
      error "slew of [sta::get_full_name $pin] reads '$value'"
    }
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

# Instance pins have a slash in their names, ports none
proc cell_of {name} {
  if {[string first / $name] < 0} {
    return port
  }
  return [get_property [[sta::find_pin $name] instance] ref_name]
}

# Slew of every pin on the given nets at one corner, worst first, each as
# {slew name net constant}
proc net_slews {nets corner} {
  set scene [sta::find_scene $corner]
  set slews {}
  foreach net $nets {
    set names {}
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName /]
    }
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin $name"
      }
      set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
      lappend slews [list [pin_slew $pin $scene] $name $net $constant]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

set slew_limit_ps 150.0
if {[catch {net_slews [dict values $network_nets] ss} network_slews]} {
  fail "clock network slew: $network_slews"
}
set network_over 0
foreach entry $network_slews {
  if {[lindex $entry 0] > $slew_limit_ps} {
    incr network_over
  }
}
set network_worst {}
foreach entry [lrange $network_slews 0 9] {
  lassign $entry slew name
  lappend network_worst [list $slew [plain_name $name] [cell_of $name]]
}
puts [format "clock_network: %s mode clock network slew at SS %.1f ps at worst (%s), %d of %d pins over %.0f ps" \
  $mode {*}[lrange [lindex $network_worst 0] 0 1] $network_over [llength $network_slews] $slew_limit_ps]

if {$mode eq "shift"} {
  set handle [open $shift_data w]
  puts $handle [list source $odb_path $spef_path]
  puts $handle [list pins [llength $network_slews] $network_over]
  foreach entry $network_worst {
    puts $handle [list worst {*}$entry]
  }
  close $handle
  puts "clock_network: shift mode wrote $shift_data"
  exit 0
}

# Clock-pin slew at TT
set sink_worst {0.0 "" ""}
set tt_scene [sta::find_scene tt]
foreach name [dict keys $network_sinks] {
  if {[dict get $network_sinks $name] eq "other"} {
    continue
  }
  set slew [pin_slew [sta::find_pin $name] $tt_scene]
  if {$slew > [lindex $sink_worst 0]} {
    set sink_worst [list $slew [plain_name $name] [cell_of $name]]
  }
}
puts [format "clock_network: func mode clock-pin slew at TT %.1f ps at worst (%s)" {*}[lrange $sink_worst 0 1]]

# DATA NET SLEW
# Nets held constant by tie cells or case analysis never switch, so they are
# ranked apart from the others
set data_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $network_nets [$net getName]]} {
    continue
  }
  lappend data_nets $net
}
if {[catch {net_slews $data_nets ss} data_slews]} {
  fail "data net slew: $data_slews"
}
set switching_slews {}
set constant_slews {}
foreach entry $data_slews {
  if {[lindex $entry 3]} {
    lappend constant_slews $entry
  } else {
    lappend switching_slews $entry
  }
}

proc with_driver {entry} {
  lassign $entry slew name net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_name [$driver getName /]
  } elseif {[llength [$net getBTerms]] > 0} {
    set driver_name [[lindex [$net getBTerms] 0] getName]
  } else {
    fail "data net [plain_name [$net getName]] has no driver"
  }
  return [list $slew [plain_name $name] [cell_of $name] [plain_name $driver_name] [cell_of $driver_name]]
}

set data_worst [lmap entry [lrange $switching_slews 0 9] {with_driver $entry}]
set constant_worst [lmap entry [lrange $constant_slews 0 0] {with_driver $entry}]
if {[llength $data_worst] == 0} {
  fail "no switching data pin has a slew"
}
puts [format "clock_network: func mode data net slew at SS %.1f ps at worst (%s) over %d switching pins" \
  {*}[lrange [lindex $data_worst 0] 0 1] [llength $switching_slews]]

# WORST SETUP ENDPOINTS
# Flip-flop data pins and macro inputs at SS. Latches, the lockup latches
# among them, borrow and read a slack of 0, so they are left out.
set endpoints [all_registers -edge_triggered -data_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" &&
        [[$iterm getMTerm] getName] ni $macro_clock_pins} {
      lappend endpoints [sta::find_pin [$iterm getName /]]
    }
  }
}
set path_ends [find_timing_paths -scenes ss -path_delay max -to $endpoints -sort_by_slack \
  -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint]
set setup_worst {}
foreach path_end $path_ends {
  lappend setup_worst [list [get_property $path_end slack] \
    [plain_name [get_full_name [get_property $path_end endpoint]]] \
    [plain_name [get_full_name [get_property $path_end startpoint]]]]
}
set setup_worst [lrange [lsort -real -index 0 $setup_worst] 0 4]
if {[llength $setup_worst] < 5} {
  fail "only [llength $setup_worst] setup paths end at flip-flops and macros"
}
foreach entry $setup_worst {
  if {[string match u_lockup* [lindex $entry 1]]} {
    fail "the endpoints include the lockup latch pin [lindex $entry 1]"
  }
}
puts [format "clock_network: func mode setup slack at SS %.1f ps at worst (%s)" {*}[lrange [lindex $setup_worst 0] 0 1]]

# STAGE BREAKDOWN
# Latency of the rising edge of clk at a pin in ps, midway between early and
# late, as a dict by corner. The tag pattern takes propagated clocks only.
proc pin_latency {pin} {
  set edge_time [[sta::find_clock clk] time rise]
  set early [dict create]
  set late [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$side eq "min"} {
        dict set early $corner [expr {[dict exists $early $corner] ? min($time, [dict get $early $corner]) : $time}]
      } else {
        dict set late $corner [expr {[dict exists $late $corner] ? max($time, [dict get $late $corner]) : $time}]
      }
    }
    $paths finish
  }
  set latency [dict create]
  foreach corner [dict keys $early] {
    if {[dict exists $late $corner]} {
      dict set latency $corner [expr {([dict get $early $corner] + [dict get $late $corner]) / 2}]
    }
  }
  foreach corner $::session_corners {
    if {![dict exists $latency $corner]} {
      fail "[plain_name [sta::get_full_name $pin]] has no propagated arrival of clk at $corner"
    }
  }
  return $latency
}

# Registers of a group, from its mux through buffers and clock gates
proc group_registers {mux} {
  global block network_sinks
  set queue [list [[[$block findInst $mux] findITerm Y] getNet]]
  set seen [dict create]
  set registers {}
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
      } elseif {[dict exists $network_sinks [$iterm getName /]] &&
                [dict get $network_sinks [$iterm getName /]] in {register latch}} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# The input that carries the clock through a cell of the network
proc clock_input {inst} {
  global group_muxes
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return CLK
  }
  if {[plain_name [$inst getName]] in $group_muxes} {
    return A1
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $inputs] != 1} {
    fail "cannot follow the clock through [plain_name [$inst getName]] ($master), inputs $inputs"
  }
  return [lindex $inputs 0]
}

# Pins from the clk port to a clock pin, each as {name instance master}
proc clock_path {iterm} {
  set inst [$iterm getInst]
  set path [list [list [$iterm getName /] [plain_name [$inst getName]] [[$inst getMaster] getName]]]
  while {[llength $path] < 200} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        fail "[plain_name [$net getName]] has no driver"
      }
      return [linsert $path 0 [list [[lindex $ports 0] getName] "" port]]
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [clock_input $inst]]
    set cell [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
    set path [linsert $path 0 [list [$iterm getName /] {*}$cell] [list [$driver getName /] {*}$cell]]
  }
  fail "the clock path of [plain_name [lindex $path end 0]] does not end at a port"
}

# Stage of a cell on the path: before the group mux, in the tree, or below a
# clock gate
proc cell_stage {name master place} {
  global group_muxes
  if {$name in $group_muxes} {
    return "group mux"
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match *u_mux_delay* $name]} {
    return "group balance buffer"
  }
  if {[regexp {^trunk\d} $name]} {
    return "trunk buffer"
  }
  if {[regexp {^macro_(branch|delay)} $name]} {
    return "macro branch buffer"
  }
  if {$place eq "port"} {
    return "port net buffer"
  }
  if {[regexp {^clkbuf_leaf_} $name]} {
    return "leaf buffer"
  }
  if {[regexp {^clkbuf_0_} $name]} {
    return [expr {$place eq "gated" ? "gated root" : "root buffer"}]
  }
  if {[regexp {^clkbuf_(\d+)_} $name -> level]} {
    return "tree level $level"
  }
  if {[regexp {^clkbuf_regs_} $name]} {
    return "register tree buffer"
  }
  if {[regexp {^delaybuf_} $name]} {
    return "tree-builder delay buffer"
  }
  if {[regexp {^leaf_split} $name]} {
    return "leaf split buffer"
  }
  if {[regexp {^port_(clock|delay)} $name]} {
    return "port register buffer"
  }
  if {[regexp {_clock\d+$} $name]} {
    return "macro clock buffer"
  }
  return "other clock cell"
}

# Rows of {pin master stage arc latency delays slews} along a path. A wire
# stage is named by where it runs: on the port net, on the trunk from the group
# mux to the root buffer, into the clock pin, or elsewhere in the tree.
proc path_stages {path} {
  set rows {}
  set place port
  set previous ""
  set count [llength $path]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $path $index] name inst master
    set pin [sta::find_pin $name]
    set latency [pin_latency $pin]
    set slews [dict create]
    foreach corner $::session_corners {
      dict set slews $corner [pin_slew $pin [sta::find_scene $corner]]
    }
    if {$index == 0} {
      set stage "clock port"
      set arc ""
    } elseif {$inst eq [lindex $path [expr {$index - 1}] 1]} {
      set stage [cell_stage $inst $master [expr {$place eq "trunk" ? "tree" : $place}]]
      set arc cell
      if {$stage eq "group mux"} {
        set place trunk
      } elseif {$stage eq "clock gate"} {
        set place gated
      } elseif {$place eq "trunk" && $stage ni {"group balance buffer" "trunk buffer"}} {
        set place tree
      }
    } else {
      set arc wire
      if {$place eq "port"} {
        set stage "port net wire"
      } elseif {$index == $count - 1} {
        set stage "leaf wire"
      } elseif {$place eq "trunk"} {
        set stage "trunk wire"
      } else {
        set stage "tree wire"
      }
    }
    set delays [dict create]
    foreach corner $::session_corners {
      dict set delays $corner [expr {$previous eq "" ? 0.0 : [dict get $latency $corner] - [dict get $previous $corner]}]
    }
    lappend rows [list [plain_name $name] $master $stage $arc $latency $delays $slews]
    set previous $latency
  }
  return $rows
}

set stage_classes {
  "port net wire" "port net buffer" "group mux" "trunk buffer" "trunk wire" "group balance buffer" "root buffer"
  "tree levels" "register tree buffer" "tree-builder delay buffer" "clock gate" "gated root"
  "leaf split buffer" "port register buffer" "macro branch buffer" "macro clock buffer" "leaf buffer" "tree wire"
  "leaf wire" "other clock cell"
}

set breakdowns {}
foreach mux $group_muxes {
  set registers {}
  foreach iterm [group_registers $mux] {
    lappend registers [list $iterm [dict get [pin_latency [sta::find_pin [$iterm getName /]]] ss]]
  }
  if {[llength $registers] == 0} {
    fail "no register below $mux"
  }
  set registers [lsort -real -index 1 $registers]
  set median [lindex $registers [expr {[llength $registers] / 2}] 0]
  set rows [path_stages [clock_path $median]]
  set totals [dict create]
  foreach row $rows {
    lassign $row name master stage arc latency delays
    if {$arc eq ""} {
      continue
    }
    set class [regsub {^tree level \d+$} $stage "tree levels"]
    if {$class ni $stage_classes} {
      fail "stage $stage is in no class"
    }
    foreach corner $session_corners {
      dict set totals $class $corner [expr {[dict exists $totals $class $corner] ?
        [dict get $totals $class $corner] + [dict get $delays $corner] : [dict get $delays $corner]}]
    }
  }
  lappend breakdowns [list $mux [plain_name [$median getName /]] [llength $registers] $rows $totals]
  set sink_latency [lindex $rows end 4]
  puts [format "clock_network: func mode %s median register %s, latency %.1f / %.1f / %.1f ps at SS / TT / FF" \
    $mux [plain_name [$median getName /]] {*}[lmap corner {ss tt ff} {dict get $sink_latency $corner}]]
}

# POWER
# Sign-off's annotation sets ::so::activity and gives it to every pin
namespace eval ::so {}
if {[catch {source $activity_path} message]} {
  fail "cannot apply $activity_path: $message"
}
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  fail "$activity_path gives no activity"
}
with_output_to_variable annotation {report_activity_annotation}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated_pins]} {
  fail "report_activity_annotation gave no count of unannotated pins"
}
if {$unannotated_pins > 0} {
  fail "$unannotated_pins pins have no activity in $activity_path"
}

if {[catch {
  set signoff_figures [exec python3 -c {import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
for name in ("power", "clock_power", "sequential_power", "combinational_power", "macro_power"):
    print(figures[name + "_mw"])} $signoff_path]
  set macro_mw [exec python3 -c {import sys, tomllib
for name, value in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items():
    print(name, value)} $limits_path]
} message]} {
  fail "cannot read the power figures: $message"
}
if {[llength $signoff_figures] != 5 || [llength $macro_mw] == 0} {
  fail "no power figures in $signoff_path or no \[power\] macro_mw in $limits_path"
}
set signoff_mw [lindex $signoff_figures 0]

proc class_of {name master} {
  global network_cells
  if {[dict exists $network_cells $name]} {
    return "clock network"
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    return registers
  }
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    return macros
  }
  return combinational
}

# Instance powers
set power_scene [sta::find_scene tt]
set classes {"clock network" registers combinational macros}
set instance_classes [dict create]
set split [dict create]
set masters [dict create]
set total_w 0.0
foreach class $classes {
  dict set split $class 0.0
}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [plain_name [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set class [class_of $name $master]
  set watts [lindex [sta::instance_power $inst $power_scene] 3]
  dict set instance_classes $name [list $inst $class $master $watts]
  dict set split $class [expr {[dict get $split $class] + $watts}]
  dict set masters $class $master [expr {[dict exists $masters $class $master] ?
    [dict get $masters $class $master] + $watts : $watts}]
  set total_w [expr {$total_w + $watts}]
}

# The kit's macro views time the read data from the clock edge, and the
# timer's activity propagation stops at such arcs, so the annotation of the
# pins behind them goes unused. They are counted to explain a total that
# falls short of sign-off's.
set unused_pins 0
set unused_macro_pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set is_macro [expr {[class_of [plain_name [get_full_name $inst]] [get_property $inst ref_name]] eq "macros"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] eq "unknown"} {
      incr unused_pins
      incr unused_macro_pins $is_macro
    }
  }
}

# CLOCK PINS
# A register's or macro's clock-pin power is taken as its internal power with
# every other pin at zero transition density, each keeping its duty
proc clock_pins_of {master} {
  global macro_clock_pins
  return [expr {[[[ord::get_db] findMaster $master] isBlock] ? $macro_clock_pins : {CLK}}]
}

dict for {name entry} $instance_classes {
  lassign $entry inst class master
  if {$class ni {registers macros}} {
    continue
  }
  set clock_pins [clock_pins_of $master]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in $clock_pins} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      fail "$activity_path has no activity for [plain_name [get_full_name $pin]]"
    }
    sta::set_power_pin_activity $pin 0.0 [lindex $::so::activity($key) 1]
  }
}

set clock_pin_w [dict create register 0.0 macro 0.0]
dict for {name entry} $instance_classes {
  lassign $entry inst class master watts
  if {$class ni {registers macros}} {
    continue
  }
  set internal [lindex [sta::instance_power $inst $power_scene] 0]
  if {$internal > $watts * 1.0001} {
    fail "the clock pins of $name take [format %.3g $internal] W, more than the instance's [format %.3g $watts] W"
  }
  set kind [expr {$class eq "registers" ? "register" : "macro"}]
  dict set clock_pin_w $kind [expr {[dict get $clock_pin_w $kind] + $internal}]
  dict set split $class [expr {[dict get $split $class] - $internal}]
  dict set split "clock network" [expr {[dict get $split "clock network"] + $internal}]
  dict set masters $class $master [expr {[dict get $masters $class $master] - $internal}]
  set label "$master clock pins"
  dict set masters "clock network" $label [expr {[dict exists $masters "clock network" $label] ?
    [dict get $masters "clock network" $label] + $internal : $internal}]
}

# Sign-off adds a fixed figure for each macro to the Liberty power
set fixed_w 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set index [lsearch -exact $macro_mw $master]
  if {$index < 0 || $index % 2} {
    fail "no \[power\] macro_mw for $master in $limits_path"
  }
  set watts [expr {1e-3 * [lindex $macro_mw [expr {$index + 1}]]}]
  set fixed_w [expr {$fixed_w + $watts}]
  dict set masters macros $master [expr {[dict get $masters macros $master] + $watts}]
  incr macro_count
}
dict set split macros [expr {[dict get $split macros] + $fixed_w}]
set total_mw [expr {1e3 * ($total_w + $fixed_w)}]
set power_gap_pct [expr {100.0 * ($total_mw - $signoff_mw) / $signoff_mw}]
# The kit's macro views time read data from the clock edge, and the timer
# carries no activity through such arcs, so about 0.3 mW of the macros'
# output switching and the cells behind them is missing here (run 14: 97.09
# against sign-off's 97.36 mW, whose power run reads views of its own; run
# 15: 50.65 against 50.94 mW), so the total is held within 0.5 mW of it
set power_tolerance_mw 0.5
foreach class $classes {
  puts [format "clock_network: func mode power at TT, %-14s %7.2f mW %5.1f%%" $class \
    [expr {1e3 * [dict get $split $class]}] [expr {100e3 * [dict get $split $class] / $total_mw}]]
}
puts [format "clock_network: func mode power at TT %.2f mW, sign-off %.2f mW (%+.2f%%), %d annotated pins without activity" \
  $total_mw $signoff_mw $power_gap_pct $unused_pins]

# REPORTS
set text [open $text_path w]
puts $text "Clock network of [file tail $odb_path] with [file tail $spef_path], propagated clocks"
puts $text "Times in ps. Latency is that of the rising edge of clk, midway between early and late."
puts $text "Slew is the larger of rise and fall, late."
puts $text ""
puts $text "A. STAGE BREAKDOWN, FUNC MODE"
puts $text "The first wire stage includes the SDC's driving cell at the clk port."
foreach breakdown $breakdowns {
  lassign $breakdown mux register count rows totals
  puts $text ""
  puts $text "Group [lsearch $group_muxes $mux] ($mux): $register, the median of $count registers at SS"
  puts $text [format "%-48s %-22s %-26s %-4s  %-22s  %-22s  %s" "" "" "" "" \
    "SS latency delay slew" "TT latency delay slew" "FF latency delay slew"]
  foreach row $rows {
    lassign $row name master stage arc latency delays slews
    set line [format "%-48s %-22s %-26s %-4s" $name $master $stage $arc]
    foreach corner {ss tt ff} {
      append line [format "  %7.1f %6.1f %6.1f" [dict get $latency $corner] [dict get $delays $corner] [dict get $slews $corner]]
    }
    puts $text $line
  }
  puts $text ""
  puts $text [format "  %-26s %7s %7s %7s" "stage class" SS TT FF]
  foreach class $stage_classes {
    if {[dict exists $totals $class]} {
      puts $text [format "  %-26s %7.1f %7.1f %7.1f" $class {*}[lmap corner {ss tt ff} {dict get $totals $class $corner}]]
    }
  }
  puts $text [format "  %-26s %7.1f %7.1f %7.1f" total {*}[lmap corner {ss tt ff} {dict get [lindex $rows end 4] $corner}]]
}

puts $text ""
puts $text "B. CLOCK NETWORK SLEW AT SS"
puts $text "Every pin on the nets from the clk and scan_clk ports through the port buffers, the delay line,"
puts $text "the group muxes, the trees and the clock gates to the register, latch and macro clock pins."
puts $text ""
puts $text [format "%-6s %6s %12s  %s" mode pins "over [format %.0f $slew_limit_ps]" worst]
puts $text [format "%-6s %6d %12d  %.1f at %s" func [llength $network_slews] $network_over {*}[lrange [lindex $network_worst 0] 0 1]]
puts $text [format "%-6s %6d %12d  %.1f at %s" shift $shift_pins $shift_over {*}[lrange [lindex $shift_worst 0] 0 1]]
foreach {label entries} [list func $network_worst shift $shift_worst] {
  puts $text ""
  puts $text "Ten worst pins, $label mode"
  foreach entry $entries {
    puts $text [format "  %7.1f  %-56s %s" {*}$entry]
  }
}
if {$network_worst eq $shift_worst && $network_over == $shift_over} {
  puts $text ""
  puts $text "Both modes give the same slews at these pins."
}
puts $text ""
puts $text [format "Worst clock-pin slew at TT, func mode: %.1f at %s (%s), over %d register, latch and macro clock pins" \
  {*}$sink_worst [expr {[dict get $sink_counts register] + [dict get $sink_counts latch] + [dict get $sink_counts macro]}]]

puts $text ""
puts $text "C. DATA NET SLEW AT SS, FUNC MODE"
puts $text "[llength $switching_slews] switching pins on the nets off the clock network"
puts $text ""
puts $text [format "  %7s  %-44s %-22s %-44s %s" slew pin cell driver "driver cell"]
foreach entry $data_worst {
  puts $text [format "  %7.1f  %-44s %-22s %-44s %s" {*}$entry]
}
puts $text ""
if {[llength $constant_worst] > 0} {
  puts $text [format "%d pins on nets held constant by tie cells or case analysis, at worst %.1f at %s driven by %s (%s)" \
    [llength $constant_slews] {*}[lrange [lindex $constant_worst 0] 0 1] {*}[lrange [lindex $constant_worst 0] 3 4]]
}

puts $text ""
puts $text "D. WORST SETUP SLACK AT SS, FUNC MODE"
puts $text "Flip-flop data pins and macro inputs. Latches, the lockup latches among them, borrow and are left out."
puts $text ""
puts $text [format "  %7s  %-50s %s" slack endpoint startpoint]
foreach entry $setup_worst {
  puts $text [format "  %7.1f  %-50s %s" {*}$entry]
}

puts $text ""
puts $text "E. POWER AT TT, FUNC MODE"
puts $text "Activity from [file tail $activity_path], parasitics from [file tail $spef_path]. A register's or macro's"
puts $text "clock-pin power is its internal power with every other pin at zero transition density, each keeping"
puts $text "its duty. The macros include sign-off's fixed figures of [format %.2f [expr {1e3 * $fixed_w}]] mW for $macro_count macros."
puts $text ""
set tree_w [expr {[dict get $split "clock network"] - [dict get $clock_pin_w register] - [dict get $clock_pin_w macro]}]
puts $text [format "%-34s %8s %6s" class mW %]
foreach class $classes {
  puts $text [format "%-34s %8.2f %6.1f" $class [expr {1e3 * [dict get $split $class]}] [expr {100e3 * [dict get $split $class] / $total_mw}]]
  if {$class eq "clock network"} {
    foreach {label watts} [list "clock-tree cells and their nets" $tree_w \
        "register and latch clock pins" [dict get $clock_pin_w register] "macro clock pins" [dict get $clock_pin_w macro]] {
      puts $text [format "  %-32s %8.2f %6.1f" $label [expr {1e3 * $watts}] [expr {1e5 * $watts / $total_mw}]]
    }
  }
}
puts $text [format "%-34s %8.2f %6.1f" total $total_mw 100.0]
puts $text ""
puts $text [format "Sign-off's power_mw is %.2f mW, so the total is %+.2f%% from it (tolerance %.1f mW)." \
  $signoff_mw $power_gap_pct $power_tolerance_mw]
puts $text "Regrouped as sign-off groups its figures, with the clock pins back in their instances:"
puts $text ""
puts $text [format "  %-16s %8s %8s %8s" mW here sign-off difference]
set regrouped [list \
  clock [expr {1e3 * $tree_w}] \
  sequential [expr {1e3 * ([dict get $split registers] + [dict get $clock_pin_w register])}] \
  combinational [expr {1e3 * [dict get $split combinational]}] \
  macro [expr {1e3 * ([dict get $split macros] + [dict get $clock_pin_w macro])}] \
  total $total_mw]
foreach {label value} $regrouped figure [concat [lrange $signoff_figures 1 end] $signoff_mw] {
  puts $text [format "  %-16s %8.2f %8.2f %+8.2f" $label $value $figure [expr {$value - $figure}]]
}
puts $text ""
puts $text "$unused_pins annotated pins keep no activity in the timer, $unused_macro_pins of them on macros, because its activity"
puts $text "propagation stops at the macros' clock-to-output arcs."
if {abs($total_mw - $signoff_mw) > $power_tolerance_mw} {
  puts $text "The total is outside the tolerance, so this report fails."
}
puts $text ""
puts $text "Top cells by master"
foreach class $classes {
  set ranked [lsort -real -decreasing -index 1 [lmap {master watts} [dict get $masters $class] {list $master $watts}]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry master watts
    if {$watts < 0.5e-6} {
      break
    }
    puts $text [format "  %-14s %-40s %8.3f mW" $class $master [expr {1e3 * $watts}]]
  }
}
close $text

set rule [format "%s  %s  %s  %s  %s" [string repeat = 26] {*}[lrepeat 4 [string repeat = 8]]]
set rst [open $table_path w]
puts $rst ".. Generated by scripts/clock_network.tcl from [file tail $odb_path], [file tail $spef_path] and [file tail $activity_path]"
puts $rst ""
puts $rst $rule
puts $rst [format "%-26s  %-8s  %-8s  %-8s  %s" "Stage at SS (ps)" "Group 0" "Group 1" "Group 2" "Group 3"]
puts $rst $rule
foreach class [concat $stage_classes total] {
  set cells {}
  set present 0
  foreach breakdown $breakdowns {
    set totals [lindex $breakdown 4]
    if {$class eq "total"} {
      lappend cells [format %.1f [dict get [lindex $breakdown 3 end 4] ss]]
      set present 1
    } elseif {[dict exists $totals $class]} {
      lappend cells [format %.1f [dict get $totals $class ss]]
      set present 1
    } else {
      lappend cells ""
    }
  }
  if {$present} {
    puts $rst [format "%-26s  %-8s  %-8s  %-8s  %s" [string totitle $class 0 0] {*}$cells]
  }
}
puts $rst $rule
puts $rst ""
set rule [format "%s  %s  %s" [string repeat = 34] [string repeat = 8] [string repeat = 6]]
puts $rst $rule
puts $rst [format "%-34s  %-8s  %s" "Power at TT" mW %]
puts $rst $rule
foreach class $classes {
  puts $rst [format "%-34s  %-8.2f  %.1f" [string totitle $class 0 0] [expr {1e3 * [dict get $split $class]}] \
    [expr {100e3 * [dict get $split $class] / $total_mw}]]
}
puts $rst [format "%-34s  %-8.2f  %.1f" Total $total_mw 100.0]
puts $rst $rule
puts $rst ""
puts $rst [format "Clock-network slew at SS is %.1f ps at worst in func mode and %.1f ps in shift mode, with %d and %d pins over %.0f ps." \
  [lindex $network_worst 0 0] [lindex $shift_worst 0 0] $network_over $shift_over $slew_limit_ps]
puts $rst [format "Clock-pin slew at TT is %.1f ps at worst, switching data-net slew at SS %.1f ps, and the worst setup slack at SS of a flip-flop or macro %.1f ps." \
  [lindex $sink_worst 0] [lindex $data_worst 0 0] [lindex $setup_worst 0 0]]
puts $rst [format "The power total is %+.2f%% from sign-off's power_mw of %.2f mW." $power_gap_pct $signoff_mw]
close $rst

puts "clock_network: wrote $text_path and $table_path"
if {abs($total_mw - $signoff_mw) > $power_tolerance_mw} {
  fail [format "power total %.2f mW is %+.2f%% from sign-off's %.2f mW" $total_mw $power_gap_pct $signoff_mw]
}
