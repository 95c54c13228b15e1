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
    puts "spare_report: $failures checks failed"
    exit 1
  }
  puts "spare_report: all checks passed"
}

set kinds {inv1 inv4 buf2 buf4 delay nand2 nor2 ao21 oa21 and2 xor2 select tiehi tielo flop}

# Every verdict is printed when the database cannot be read, to avoid a
# missing line being read as a kind with nothing to report
proc give_up {message} {
  global kinds
  foreach kind $kinds {
    report spare_$kind 0 "cannot be judged: $message"
  }
  report spare_area 0 "cannot be judged: $message"
  report spare_names 0 "cannot be judged: $message"
  finish
}

# FILES
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/txsec"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/txsec"}]
set odb_path [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/6_final.odb"}]
set bound [expr {[info exists ::env(SPARE_DISTANCE_UM)] ? $::env(SPARE_DISTANCE_UM) : 25}]
set reports $build/reports
set text_path $reports/spare_report.txt

# A failed run must not leave the report of an earlier one behind
file mkdir $reports
file delete $text_path
if {![string is double -strict $bound] || $bound <= 0} {
  give_up "SPARE_DISTANCE_UM is '$bound', not a distance"
}
if {[catch {source $block_dir/setup.tcl} message]} {
  give_up "cannot read $block_dir/setup.tcl: $message"
}
if {![file readable $odb_path] || [catch {read_db $odb_path} message]} {
  give_up "cannot read '$odb_path'"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CELL CLASSES
# Decaps carry the LEF class CORE SPACER in this kit, as the fillers do, so
# the class alone leaves both out
set kind_pattern "^spare_(\[cgs\])(\[0-9\]+)_([join $kinds |])(_\[0-9\]+)?\$"
set tie_pattern {^spare_([cgs])([0-9]+)_tie$}
set bin [expr {5.0 * $dbu}]
set cell_names {}
set cell_area 0.0
set unplaced_cells 0
set spare_area 0.0
set spare_count 0
set tie_count 0
set unparsed {}
set left_out [dict create macros 0 taps 0 fillers 0]
foreach kind $kinds {
  set free($kind) {}
  set used($kind) 0
  set unplaced($kind) 0
  set masters($kind) [dict create]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists class($master)]} {
    set type [$master getType]
    if {[$master isBlock]} {
      set class($master) macros
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set class($master) taps
    } elseif {$type eq "CORE_SPACER"} {
      set class($master) fillers
    } else {
      set class($master) cell
      set area($master) [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  if {$class($master) ne "cell"} {
    dict incr left_out $class($master)
    continue
  }
  set cell_area [expr {$cell_area + $area($master)}]
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  if {![string match spare_* $name]} {
    if {![$inst isPlaced]} {
      incr unplaced_cells
      continue
    }
    lappend cells([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $x $y [llength $cell_names]
    lappend cell_names $name
    continue
  }

  set spare_area [expr {$spare_area + $area($master)}]
  if {[regexp $tie_pattern $name -> type number]} {
    incr tie_count
    set clusters($type$number) 1
    continue
  }
  if {![regexp $kind_pattern $name -> type number kind]} {
    lappend unparsed $name
    continue
  }
  incr spare_count
  set clusters($type$number) 1
  dict incr masters($kind) [$master getName]
  # The supply pins are INOUT in the kit's LEF and always have a net
  set driving 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT} && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {$driving} {
    incr used($kind)
  } elseif {![$inst isPlaced]} {
    incr unplaced($kind)
  } else {
    lappend free($kind) $x $y $name
  }
}

set cell_count [llength $cell_names]
puts [format "spare_report: %s, %d standard cells besides the spares, %d macros, %d taps and %d fillers or decaps left out%s" \
  [file tail $odb_path] $cell_count [dict get $left_out macros] [dict get $left_out taps] [dict get $left_out fillers] \
  [expr {$unplaced_cells ? ", $unplaced_cells unplaced cells left out" : ""}]]
if {$cell_count == 0} {
  give_up "no placed standard cell in $odb_path"
}

# NEAREST FREE SPARE
proc nearest {x y spots} {
  set best Inf
  set which ""
  foreach {spot_x spot_y name} $spots {
    set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set which $name
    }
  }
  return [list $best $which]
}

# Cells are taken in 5 um bins. A cell is within one bin width (Manhattan)
# of its bin centre, so bins are searched from the farthest centre down and
# the search stops once no cell of the remaining bins can beat the worst one
# found. Only spares that can be nearest to a cell of the bin are tried.
foreach kind $kinds {
  set worst($kind) ""
  if {[llength $free($kind)] == 0} {
    continue
  }
  set order {}
  foreach key [array names cells] {
    lassign [split $key ,] column row
    set centre_x [expr {($column + 0.5) * $bin}]
    set centre_y [expr {($row + 0.5) * $bin}]
    lappend order [list [lindex [nearest $centre_x $centre_y $free($kind)] 0] $key $centre_x $centre_y]
  }
  set farthest -1.0
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry centre_distance key centre_x centre_y
    if {$centre_distance + $bin <= $farthest} {
      break
    }
    set reach [expr {$centre_distance + 2 * $bin}]
    set candidates {}
    foreach {spot_x spot_y name} $free($kind) {
      if {abs($spot_x - $centre_x) + abs($spot_y - $centre_y) <= $reach} {
        lappend candidates $spot_x $spot_y $name
      }
    }
    foreach {x y index} $cells($key) {
      lassign [nearest $x $y $candidates] distance spare
      if {$distance > $farthest} {
        set farthest $distance
        set worst($kind) [list [expr {$distance / $dbu}] [lindex $cell_names $index] $spare]
      }
    }
  }
}

# INVENTORY
proc flavours {masters} {
  global vt_tags vt_flavours
  set seen {}
  foreach master [dict keys $masters] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag] && [set position [lsearch -exact $vt_tags $tag]] >= 0} {
      lappend seen [lindex $vt_flavours $position]
    } else {
      lappend seen "unknown threshold"
    }
  }
  return [join [lsort -unique $seen] ", "]
}

foreach kind $kinds {
  set listed($kind) [join [lmap {master count} $masters($kind) {format "%s %d" $master $count}] ", "]
  if {$listed($kind) eq ""} {
    set listed($kind) "no master"
  } else {
    append listed($kind) " ([flavours $masters($kind)])"
  }
  puts [format "spare_report: %-6s %4d free, %3d used%s, %s" $kind [expr {[llength $free($kind)] / 3}] $used($kind) \
    [expr {$unplaced($kind) ? ", $unplaced($kind) unplaced" : ""}] $listed($kind)]
}

set cluster_names [array names clusters]
set general [llength [lsearch -all $cluster_names c*]]
set gates [llength [lsearch -all $cluster_names g*]]
set scan_enable [llength [lsearch -all $cluster_names s*]]
set share [expr {$spare_area / $cell_area}]
puts [format "spare_report: %d spares and %d cluster ties, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $spare_count $tie_count $spare_area [expr {100 * $share}] $cell_area]
puts [format "spare_report: %d clusters, %d general, %d beside the macro clock gates, %d on the scan_en tree" \
  [llength $cluster_names] $general $gates $scan_enable]

# VERDICTS
foreach kind $kinds {
  set free_count [expr {[llength $free($kind)] / 3}]
  if {$worst($kind) eq ""} {
    report spare_$kind 0 "no free spare, $used($kind) used, $unplaced($kind) unplaced"
    continue
  }
  lassign $worst($kind) distance cell spare
  report spare_$kind [expr {$distance <= $bound}] [format \
    "farthest cell %s is %.2f um from the nearest free spare %s, bound %s um; %d free, %d used" \
    $cell $distance $spare $bound $free_count $used($kind)]
}

report spare_area [expr {$share >= 0.01 && $share <= 0.02}] [format \
  "%.2f%% of the standard-cell area (%.1f of %.1f um2), range 1 to 2%%; the area counts the spares and their ties and leaves out taps, fillers, decaps and macros" \
  [expr {100 * $share}] $spare_area $cell_area]

if {[llength $unparsed] == 0} {
  report spare_names 1 "$spare_count spares and $tie_count cluster ties, every name of the form spare_<cluster>_<kind>"
} else {
  report spare_names 0 [format "%d instances named spare_ match no kind: %s%s" [llength $unparsed] \
    [join [lrange $unparsed 0 9] ", "] [expr {[llength $unparsed] > 10 ? ", ..." : ""}]]
}

# REPORT
set text [open $text_path w]
puts $text "Spare cells of [file tail $odb_path]"
puts $text "Distance from the centre of each standard cell to the centre of the nearest free spare, Manhattan, bound $bound um"
puts $text ""
puts $text [format "%-6s %5s %5s %9s  %-36s %-22s %s" kind free used "distance" "farthest cell" "nearest free spare" masters]
foreach kind $kinds {
  lassign [expr {$worst($kind) eq "" ? {{} none none} : $worst($kind)}] distance cell spare
  puts $text [format "%-6s %5d %5d %9s  %-36s %-22s %s" $kind [expr {[llength $free($kind)] / 3}] $used($kind) \
    [expr {$distance eq "" ? "-" : [format "%.2f um" $distance]}] $cell $spare $listed($kind)]
}
puts $text ""
puts $text [format "Spares: %d and %d cluster ties, %.1f um2, %.2f%% of %.1f um2 of standard cells (range 1 to 2%%)" \
  $spare_count $tie_count $spare_area [expr {100 * $share}] $cell_area]
puts $text [format "Clusters: %d, %d general, %d beside the macro clock gates, %d on the scan_en tree" \
  [llength $cluster_names] $general $gates $scan_enable]
if {[llength $unparsed]} {
  puts $text "Unparsed names: [join $unparsed {, }]"
}
close $text
puts "spare_report: wrote $text_path"

finish
