proc fail {message} {
  puts "clock_insertion: FAIL $message"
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
set build [setting BUILD_DIR]
set odb_path [setting CHECK_ODB $build/6_final.odb]
set spef_path [setting CHECK_SPEF $build/6_final.spef]
set sdc_path [setting SDC_FILE]
set reports $build/reports
set text_path $reports/clock_insertion.txt
set table_path $reports/clock_insertion.rst

# A failed run must not leave the reports of an earlier one behind
file mkdir $reports
file delete $text_path $table_path
foreach path [list $odb_path $spef_path $sdc_path] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# LIBRARIES AND DESIGN
if {[catch {
  source [setting FLOW_DIR]/load.tcl
  source [setting FLOW_DIR]/checks.tcl
  read_db $odb_path
  source [setting BLOCK_DIR]/clock.tcl
} message]} {
  fail "cannot load the design: $message"
}
set report_corners {ss tt ff}
foreach corner $report_corners {
  if {$corner ni $corners} {
    fail "corner $corner is not loaded (corners: $corners)"
  }
}

# CONSTRAINTS AND PARASITICS
# The SPEF follows the SDC, whose loads it would otherwise miss. A SPEF of
# another database leaves nets without parasitics and only warns.
if {[catch {
  set ::clock_tree_built 1
  read_constraints $sdc_path
  set_propagated_clock [all_clocks]
  foreach corner $report_corners {
    utl::teeStringBegin
    set failed [catch {read_spef -corner $corner $spef_path} spef_error]
    set spef_log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $spef_log]
    if {$failed || [llength $warnings] > 0} {
      error "read_spef -corner $corner $spef_path: [expr {$failed ? $spef_error : "[llength $warnings] warnings, first [lindex $warnings 0]"}]"
    }
  }
} message]} {
  fail "cannot time the design: $message"
}
if {[info commands ::clock_arrival::active_edge] eq ""} {
  fail "$sdc_path did not load the sign-off clock arrival procedures"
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
puts "clock_insertion: every driven net is annotated from $spef_path"

# GROUP TREES
# A group's tree is followed from its mux through buffers, inverters and
# clock gates, as the clock-tree stage does. Dummy loads drive no net.
proc group_sinks {mux} {
  set inst [[ord::get_db_block] findInst $mux]
  if {$inst eq "NULL"} {
    fail "no group mux $mux"
  }
  set sinks {}
  set seen [dict create]
  set queue [list [[$inst findITerm Y] getNet]]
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

# Latency in ps of the active edge of clk at a pin, midway between early and
# late, as a dict by corner. The edge is the one the flow's pin_arrival
# takes: a lockup latch opens on the falling edge and is measured there, and a
# pin whose edge cannot be told takes the rising edge. The tag pattern takes
# propagated clocks only.
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  if {$edge eq "fall"} {
    lappend ::falling_pins [plain_name [sta::get_full_name $pin]]
  }
  set clock [sta::find_clock clk]
  set early [dict create]
  set late [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk ([v^]) \(clock prop\)} [$path tag] -> corner mark]} {
        continue
      }
      set edge_time [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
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
  return $latency
}

# ARRIVALS
sta::worst_slack_cmd max
set falling_pins {}
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::get_full_name $pin] 1
}
set missing {}
set macros {}
set others {}
set grouped [dict create]
set groups [llength $group_muxes]
for {set group 0} {$group < $groups} {incr group} {
  set mux [lindex $group_muxes $group]
  set registers($group) {}
  foreach iterm [group_sinks $mux] {
    set name [$iterm getName /]
    set pin [sta::find_pin $name]
    set is_macro [[[$iterm getInst] getMaster] isBlock]
    if {$pin eq "NULL" || (!$is_macro && ![dict exists $register_pins [sta::get_full_name $pin]])} {
      lappend others [plain_name $name]
      continue
    }
    set latency [pin_latency $pin]
    foreach corner $report_corners {
      if {![dict exists $latency $corner]} {
        lappend missing "[plain_name $name] at $corner"
      }
    }
    set entry [list [plain_name $name] $latency]
    if {$is_macro} {
      lappend macros [list $group {*}$entry]
    } else {
      lappend registers($group) $entry
      dict set grouped [sta::get_full_name $pin] 1
    }
  }
  if {[llength $registers($group)] == 0} {
    fail "group $group has no registers below $mux"
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] clock pins have no propagated arrival of clk, first [lindex $missing 0]"
}
if {[llength $macros] == 0} {
  fail "no macro clock pin is on a group tree"
}

# Registers that no group tree reaches are counted but not measured, since
# they belong to no shift group
set outside {}
dict for {name flag} $register_pins {
  set pin [sta::find_pin $name]
  if {![dict exists $grouped $name] && [[[$pin instance] cell] name] ni $macro_masters} {
    lappend outside [plain_name $name]
  }
}

# STATISTICS
# Count, lowest, mean and highest latency at one corner, then the earliest
# and the latest pin
proc spread {entries corner} {
  set values {}
  set sum 0.0
  foreach entry $entries {
    lassign $entry name latency
    set time [dict get $latency $corner]
    lappend values [list $name $time]
    set sum [expr {$sum + $time}]
  }
  set sorted [lsort -real -index 1 $values]
  return [list [llength $values] [lindex $sorted 0 1] [expr {$sum / [llength $values]}] \
    [lindex $sorted end 1] [lindex $sorted 0 0] [lindex $sorted end 0]]
}

set rows {}
set all {}
for {set group 0} {$group < $groups} {incr group} {
  lappend rows "group $group" [lindex $group_muxes $group] $registers($group)
  lappend all {*}$registers($group)
}
lappend rows "all registers" "" $all
lappend rows "macro clock pins" "" [lmap macro $macros {lrange $macro 1 2}]

# REPORTS
set text [open $text_path w]
puts $text "Clock insertion delay of clk at the register clock pins"
puts $text "[file tail $odb_path] with [file tail $spef_path], [file tail $sdc_path], propagated clocks"
puts $text "Latency of the active edge in ps (the falling edge at [llength $falling_pins] latch pins), midway between early and late"
puts $text ""
puts $text [format "%-17s %-17s %-6s %5s %7s %7s %7s  %s" set mux corner pins min mean max "earliest, latest"]
set table {}
foreach {label mux entries} $rows {
  set cells {}
  foreach corner $report_corners {
    lassign [spread $entries $corner] count lowest mean highest earliest latest
    set line [format "%-17s %-17s %-6s %5d %7.1f %7.1f %7.1f" $label $mux $corner $count $lowest $mean $highest]
    puts $text "$line  $earliest, $latest"
    puts "clock_insertion: $line"
    lappend cells [format "%.1f / %.1f / %.1f" $lowest $mean $highest]
  }
  lappend table [string totitle $label] $count $cells
}
# MACRO LEAD
# Each macro clock pin leads the mean of its group's registers at FF, which
# gives the macro inputs their hold; the specification bounds the lead on the
# routed design (Clock tree, macro clock lead)
set lead_min [setting MACRO_LEAD_MIN 25.0]
set lead_max [setting MACRO_LEAD_MAX 55.0]
set leads {}
set outside_lead {}
puts $text ""
puts $text "MACRO CLOCK PINS"
puts $text "lead: the mean of the group's registers at FF minus the pin's arrival at FF, bound $lead_min to $lead_max ps"
puts $text [format "%-40s %-6s %7s %7s %7s %7s" pin group {*}$report_corners lead]
foreach macro [lsort -index 1 $macros] {
  lassign $macro group name latency
  set times [lmap corner $report_corners {format %7.1f [dict get $latency $corner]}]
  set lead [expr {[lindex [spread $registers($group) ff] 2] - [dict get $latency ff]}]
  lappend leads [list $name $lead]
  if {$lead < $lead_min || $lead > $lead_max} {
    lappend outside_lead [format "%s %.1f" $name $lead]
  }
  puts $text [format "%-40s %-6d %s %7.1f" $name $group [join $times " "] $lead]
}
puts $text ""
puts $text "REGISTERS OUTSIDE THE GROUP TREES ([llength $outside])"
foreach name [lsort $outside] {
  puts $text $name
}
puts $text ""
puts $text "OTHER SINKS OF THE GROUP TREES ([llength $others])"
foreach name [lsort $others] {
  puts $text $name
}
close $text

set rule [format "%s  %s  %s  %s  %s" [string repeat = 16] [string repeat = 5] \
  [string repeat = 24] [string repeat = 24] [string repeat = 24]]
set rst [open $table_path w]
puts $rst ".. Generated by scripts/clock_insertion.tcl from [file tail $odb_path] and [file tail $spef_path]"
puts $rst ""
puts $rst $rule
puts $rst [format "%-16s  %-5s  %-24s  %-24s  %s" "Clock pins" Count \
  {*}[lmap corner $report_corners {format "%s min / mean / max" [string toupper $corner]}]]
puts $rst $rule
foreach {label count cells} $table {
  puts $rst [format "%-16s  %-5d  %-24s  %-24s  %s" $label $count {*}$cells]
}
puts $rst $rule
puts $rst ""
puts $rst "Latency of the active edge of clk in ps (the falling edge at [llength $falling_pins] latch pins), midway between early and late."
close $rst

set sorted_leads [lsort -real -index 1 $leads]
set lead_line [format "%d macro clock pins lead their group's register mean at FF by %.1f to %.1f ps (bound %s to %s), least %s, most %s" \
  [llength $leads] [lindex $sorted_leads 0 1] [lindex $sorted_leads end 1] $lead_min $lead_max \
  [lindex $sorted_leads 0 0] [lindex $sorted_leads end 0]]
if {[llength $outside_lead] > 0} {
  puts "check macro_lead: FAIL $lead_line; [llength $outside_lead] outside: [join $outside_lead {, }]"
  puts "clock_insertion: 1 checks failed"
} else {
  puts "check macro_lead: PASS $lead_line"
  puts "clock_insertion: all checks passed"
}
puts "clock_insertion: [llength $falling_pins] clock pins measured by their falling edge, first [lindex [lsort $falling_pins] 0]"
puts "clock_insertion: [llength $outside] registers outside the group trees, [llength $others] other sinks"
puts "clock_insertion: wrote $text_path and $table_path"
