source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set logs $build/logs
file mkdir $reports $logs

# SETTINGS
set label $::env(MODES_LABEL)
set stage [regsub {^[0-9]+_} $label ""]
set database $::env(MODES_DB)
set spef [expr {[info exists ::env(MODES_SPEF)] ? $::env(MODES_SPEF) : ""}]
set report_corners [expr {[info exists ::env(MODES_CORNERS)] ? $::env(MODES_CORNERS) : "ss ff"}]
if {[info exists ::env(MODES_SDC)]} {
  set mode_sdc $::env(MODES_SDC)
} else {
  set mode_sdc [list func constraints/${design}_func.sdc shift constraints/${design}_shift.sdc \
    capture constraints/${design}_capture.sdc]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A SPEF of another database leaves nets without parasitics and only warns,
# so its warnings fail the session too
proc annotate {corner source} {
  global spef
  if {$spef ne ""} {
    utl::teeStringBegin
    set failed [catch {read_spef -corner $corner $spef} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
    if {$failed || [llength $warnings] > 0} {
      error "modes: cannot read $spef: [expr {$failed ? $message : [lindex $warnings 0]}]"
    }
  } elseif {$source eq "global routes"} {
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "modes: global routes unusable ($message), placement estimate instead"
      set source placement
      estimate_parasitics -placement
    }
  } else {
    estimate_parasitics -placement
  }
  return $source
}

# ONE MODE AT ONE CORNER
# A session holds one mode, because the sign-off SDC helper keeps a single
# record of the ports' reference pins across modes and refuses the second
# mode's input delays. It holds one corner too, because generated-clock
# latencies mix corners when several are loaded: on run 12's ECO database,
# shift hold at SS read -89.9 ps with SS and FF loaded and -46.5 ps alone.
if {[info exists ::env(MODES_SESSION)]} {
  lassign $::env(MODES_SESSION) mode corner
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners $corner
  foreach path [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $path
  }

  if {[catch {read_db $database} message]} {
    error "modes: cannot read $database: $message"
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $::env(BLOCK_DIR)/clock.tcl
  source $::env(FLOW_DIR)/checks.tcl

  # PARASITICS
  # Without a SPEF, the global routes are used where the database has them
  set source placement
  if {$spef ne ""} {
    set source "SPEF [file tail $spef]"
  } else {
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} {
        set source "global routes"
        break
      }
    }
  }

  # CONSTRAINTS
  # The port budgets' reference register is chosen when the SDC is read, so
  # the parasitics come first, and again after it for the ports' loads
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  set source [annotate $corner $source]
  read_constraints [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]
  set source [annotate $corner $source]

  # SLACKS
  set scene [sta::find_scene $corner]
  set results [list [list parasitics $source]]
  foreach {check min_max} {setup max hold min} {
    set worst [sta::worst_slack_scene $scene $min_max]
    if {$worst > 1e20} {
      error "modes: $mode at $corner has no $check path"
    }
    set failing 0
    foreach path_end [find_timing_paths -scenes $corner -path_delay $min_max -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[get_property $path_end slack] < 0} {
        incr failing
      }
    }
    lappend results [list slack $check [sta::format_time $worst 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1] $failing]
  }

  # WORST HOLD ENDPOINTS
  set path_ends [find_timing_paths -scenes $corner -path_delay min -sort_by_slack \
    -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end [lrange $path_ends 0 2] {
    lappend results [list path [format %.1f [get_property $path_end slack]] \
      [plain_name [get_full_name [get_property $path_end startpoint]]] \
      [plain_name [get_full_name [get_property $path_end endpoint]]]]
  }

  set handle [open $::env(MODES_DATA) w]
  puts $handle [join $results "\n"]
  close $handle
  exit 0
}

# INPUTS
foreach path [list $database {*}[dict values $mode_sdc] {*}$spef] {
  if {![file readable $path]} {
    error "modes: cannot read $path"
  }
}
foreach corner $report_corners {
  if {$corner ni $corners} {
    error "modes: corner $corner is not one of $corners"
  }
}

# SESSIONS
# Each session runs on one thread, and at most THREADS of them run at a time.
# A session takes a minute or two, so one that is still running after the
# limit is taken as hung, stopped and counted as failed.
set session_limit_minutes 20

proc fill_slots {} {
  global waiting running slots reports logs label session_limit_minutes failed
  while {[llength $waiting] > 0 && [dict size $running] < $slots} {
    set session [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set ::env(MODES_SESSION) $session
    set ::env(MODES_DATA) $reports/${label}_modes_[join $session _].data
    file delete $::env(MODES_DATA)
    set log $logs/${label}_modes_[join $session _].log
    set handle [open $log w]
    if {[catch {open |[list openroad -no_init -exit $::env(FLOW_DIR)/modes.tcl 2>@1] r} channel]} {
      close $handle
      lappend failed [list $session "cannot start openroad: $channel"]
      continue
    }
    fconfigure $channel -blocking 0
    set timer [after [expr {int($session_limit_minutes * 60000)}] [list stop_session $channel]]
    dict set running $channel [list $session $log $timer]
    fileevent $channel readable [list session_output $channel $handle]
  }
  if {[dict size $running] == 0} {
    set ::sessions_done 1
  }
}

proc stop_session {channel} {
  global running timed_out
  lappend timed_out [lindex [dict get $running $channel] 0]
  catch {exec kill {*}[pid $channel]}
}

proc session_output {channel handle} {
  global running failed timed_out session_limit_minutes
  while {[gets $channel line] >= 0} {
    puts $handle $line
  }
  if {![eof $channel]} {
    return
  }
  close $handle
  lassign [dict get $running $channel] session log timer
  dict unset running $channel
  after cancel $timer
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    set reason "no error line in $log"
    if {$session in $timed_out} {
      set reason "stopped after $session_limit_minutes minutes, see $log"
    } else {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\[ERROR|Error)} $line]} {
          set reason "[regsub {^Error: \S+, \d+ (modes: )?} $line ""], see $log"
          break
        }
      }
      close $handle
    }
    lappend failed [list $session $reason]
  }
  fill_slots
}

set waiting {}
foreach mode [dict keys $mode_sdc] {
  foreach corner $report_corners {
    lappend waiting [list $mode $corner]
  }
}
set sessions $waiting
set running [dict create]
set failed {}
set timed_out {}
set slots [expr {min(max(1, $::env(THREADS)), [llength $sessions])}]
set ::env(THREADS) 1

# An error inside the event loop stops the sessions still running
proc loop_error {message options} {
  global running
  foreach channel [dict keys $running] {
    catch {exec kill {*}[pid $channel]}
  }
  set ::loop_error $message
  set ::sessions_done 1
}
interp bgerror {} loop_error

set started [clock seconds]
fill_slots
if {![info exists sessions_done]} {
  vwait sessions_done
}
if {[info exists loop_error]} {
  error "modes: $loop_error"
}
set seconds [expr {[clock seconds] - $started}]

foreach entry $failed {
  puts "modes: [join [lindex $entry 0] { }] failed: [lindex $entry 1]"
}
if {[llength $failed] > 0} {
  foreach session $sessions {
    file delete $reports/${label}_modes_[join $session _].data
  }
  error "modes: [llength $failed] of [llength $sessions] sessions failed, first [join [lindex $failed 0 0] { }]: [lindex $failed 0 1]"
}

# REPORT
# The file is written only once every session has reported
set slack_rows [list [format "%-8s %-6s %-6s %10s %12s %10s" mode corner check "WNS (ps)" "TNS (ps)" failing]]
set path_rows [list [format "%-8s %-6s %10s  %-40s %s" mode corner "slack (ps)" startpoint endpoint]]
set summary {}
foreach session $sessions {
  lassign $session mode corner
  set data $reports/${label}_modes_[join $session _].data
  if {![file readable $data]} {
    error "modes: $mode at $corner reported nothing"
  }
  set handle [open $data]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  file delete $data
  set checks {}
  foreach line $lines {
    switch [lindex $line 0] {
      parasitics {
        set source [lindex $line 1]
      }
      slack {
        lassign [lrange $line 1 end] check worst total failing
        lappend checks $check
        lappend slack_rows [format "%-8s %-6s %-6s %10s %12s %10d" $mode $corner $check $worst $total $failing]
        lappend summary "$stage $mode $corner $check WNS $worst ps TNS $total ps $failing endpoints"
      }
      path {
        lassign [lrange $line 1 end] slack startpoint endpoint
        lappend path_rows [format "%-8s %-6s %10s  %-40s %s" $mode $corner $slack $startpoint $endpoint]
      }
      default {
        error "modes: $mode at $corner: unexpected line in $data: $line"
      }
    }
  }
  if {[lsort $checks] ne {hold setup}} {
    error "modes: $mode at $corner reported [expr {[llength $checks] ? $checks : "nothing"}] of setup and hold"
  }
}

set handle [open $reports/${label}_modes.txt w]
puts $handle "[file tail $database], parasitics from $source, clocks propagated, one session per mode and corner"
puts $handle ""
puts $handle [join $slack_rows "\n"]
puts $handle ""
puts $handle "Worst hold endpoints"
puts $handle [join $path_rows "\n"]
close $handle

puts "modes: $stage [file tail $database], parasitics from $source"
foreach line $summary {
  puts "modes: $line"
}
puts "modes: $stage [llength $sessions] sessions in $seconds s, $slots at a time, report in $reports/${label}_modes.txt"
