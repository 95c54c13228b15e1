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

proc guarded {name script} {
  if {[catch {uplevel 1 $script} message]} {
    report $name 0 "cannot be judged: $message"
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_layout: $failures checks failed"
    exit 1
  }
  puts "check_layout: all checks passed"
}

if {[catch {source $::env(FLOW_DIR)/load.tcl} message]} {
  report settings 0 "cannot load the flow settings: $message"
  finish
}
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {![file readable $odb_path] || [catch {read_db $odb_path} message]} {
  report database 0 "cannot read '$odb_path'"
  finish
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CELL CLASSES
# Taps and fillers are found by their LEF class (CORE WELLTAP, CORE SPACER)
# and macros by BLOCK, so every other instance is a standard cell
proc cell_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cells {}
set taps 0
set fillers 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  } else {
    lappend cells $inst
  }
}
puts [format "layout: %d standard cells, %d taps, %d fillers and %d macros left out" \
  [llength $cells] $taps $fillers $macros]

# HOLD BUFFERS
# Hold repair names its buffers hold<N>, and the flow's own delay cells for
# the checks that repair leaves (tree stage and ECO stage) are named
# hold_delay<N>. The repair logs are read to confirm that the names still
# mark the inserted cells. Hold cells are found by name and not by master,
# so a spare delay cell (spare_*, HB1xp67) is no hold cell, while its area
# counts in the total like that of every other spare.
guarded hold_buffers {
  if {[llength $cells] == 0} {
    error "no standard cells in $odb_path"
  }
  set total 0.0
  set hold_area 0.0
  set hold_count 0
  set hold_masters [dict create]
  set spare_count 0
  set spare_area 0.0
  foreach inst $cells {
    set area [cell_area [$inst getMaster]]
    set total [expr {$total + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
    }
    if {[regexp {^hold(_delay)?[0-9]*$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr hold_masters [[$inst getMaster] getName]
    }
  }

  set logged 0
  set logs {}
  foreach stage {4_cts 4_shift 5_route 5_eco} {
    set path $::env(BUILD_DIR)/logs/$stage.log
    if {![file readable $path]} {
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    lappend logs $stage
    foreach {line count} [regexp -all -inline -line {Inserted (\d+) hold buffers} $text] {
      incr logged $count
    }
    foreach {line count} [regexp -all -inline -line {^cts: hold leftovers round \d+, \d+ endpoints, (\d+) delay cells} $text] {
      incr logged $count
    }
    foreach {line count} [regexp -all -inline -line {^eco: (\d+) delay cells at hold endpoints} $text] {
      incr logged $count
    }
  }
  if {[llength $logs] == 0} {
    error "no repair log (4_cts, 4_shift, 5_route, 5_eco) in $::env(BUILD_DIR)/logs"
  }

  set share [expr {$hold_area / $total}]
  set masters [join [lmap {name count} $hold_masters {format "%d %s" $count $name}] ", "]
  set named [expr {$logged == 0 || $hold_count > 0}]
  report hold_buffers [expr {$named && $share < 0.08}] [format \
    "%.1f of %.1f um2, %.2f%% of standard-cell area, limit 8%%: %d cells named hold<N> or hold_delay<N> (%s), %d inserted by the repair logs (%s); the area counts every standard cell, the hold cells and %d spare cells named %s* (%.1f um2, none a hold cell) included, and leaves out taps, fillers and macros%s" \
    $hold_area $total [expr {100 * $share}] $hold_count [expr {$masters eq "" ? "none" : $masters}] \
    $logged [join $logs ", "] $spare_count $spare_prefix $spare_area \
    [expr {$named ? "" : "; no instance carries the hold names, so the naming has changed"}]]
}

# SLVT SHARE
# Fillers come in every threshold flavour and are left out with the taps
guarded slvt_share {
  if {[llength $cells] == 0} {
    error "no standard cells in $odb_path"
  }
  set slvt 0
  set slvt_area 0.0
  set total 0.0
  set spare_count 0
  set spare_slvt 0
  set spare_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [cell_area $master]
    set total [expr {$total + $area}]
    set is_slvt [string match *_SL [$master getName]]
    if {$is_slvt} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spare_count
      incr spare_slvt $is_slvt
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set share [expr {double($slvt) / [llength $cells]}]
  report slvt_share [expr {$share <= 0.35}] [format \
    "%d of %d standard cells are SLVT (master name ends in _SL), %.1f%%, limit 35%%; %.1f of %.1f um2 by area (%.1f%%); the counts take in %d spare cells named %s* (%.1f um2), %d of them SLVT; taps and fillers left out" \
    $slvt [llength $cells] [expr {100 * $share}] $slvt_area $total [expr {100 * $slvt_area / $total}] \
    $spare_count $spare_prefix $spare_area $spare_slvt]
}

finish
