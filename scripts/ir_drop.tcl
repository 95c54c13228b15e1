proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Each workload has its own activity, scope and mode
set workloads {
  shift {
    title "shift workload" run "shift window" activity scan_sim/shift_alternating.vcd scope scan_tb/dut
    sdc constraints/txsec_shift.sdc
  }
  func {
    title "functional workload" run "workload run" activity func_sim/workload.saif scope workload_tb/bench/dut
    sdc constraints/txsec_func.sdc
  }
  clear {
    title "clear workload" run "clear window" activity scan_sim/clear.saif scope scan_tb/dut
    sdc constraints/txsec_capture.sdc drop {u_secure.u_done.u_flop/QN}
  }
  clear_write {
    title "clear write workload" run "clear's write window" activity scan_sim/clear_write.saif scope scan_tb/dut
    sdc constraints/txsec_capture.sdc drop {u_secure.u_done.u_flop/QN}
  }
}
set workload [setting IR_WORKLOAD shift]
if {![dict exists $workloads $workload]} {
  puts "ir_drop: unknown workload $workload, not one of [dict keys $workloads]"
  puts "check_ir: 1 checks failed"
  exit 1
}
set stem ir_$workload
set title [dict get $workloads $workload title]

set block_dir [setting BLOCK_DIR flow/txsec]
set build [setting BUILD_DIR build/txsec]
set odb_path [setting IR_ODB $build/6_final.odb]
set spef_path [setting IR_SPEF $build/6_final.spef]
set activity_path [setting IR_ACTIVITY $build/[dict get $workloads $workload activity]]
set activity_scope [setting IR_SCOPE [dict get $workloads $workload scope]]
set sdc_path [setting IR_SDC [dict get $workloads $workload sdc]]
set bumps_path [setting IR_BUMPS power/txsec_bumps.csv]
set alternating_path [setting IR_ALTERNATING power/txsec_bumps_alternating.csv]
set limits_path [setting IR_LIMITS signoff/txsec.limits.toml]
set scale [setting IR_SCALE 1.25]
set limit_pct 3.0
set min_annotated_pct 95.0
set supply 0.7 ;# TT corner
set reports [setting IR_REPORTS $build/reports]
set work [setting IR_WORK $build/$stem]
file mkdir $reports $work
file delete $reports/${stem}_rails.csv

# Reasons a rail's check cannot pass, shared by both rails
set blockers {}
proc blocked {reason} {
  lappend ::blockers $reason
  puts "$::stem: $reason"
}

# LIBRARIES AND DATABASE
# Only the typical corner is read, since the drop is judged at TT
source $block_dir/setup.tcl
define_corners tt
foreach path [concat $lib_files(tt) $macro_libs] {
  read_liberty -corner tt $path
}
if {![file readable $odb_path] || [catch {read_db $odb_path} message]} {
  puts "check ${stem}_vdd: FAIL cannot read the database $odb_path"
  puts "check ${stem}_vss: FAIL cannot read the database $odb_path"
  puts "check_ir: 2 checks failed"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance. They take 0.401 ohm/sq, as the
# sign-off drop analysis reads them, in the units of setRC.tcl (kilohm per
# micron of a 40 nm wire). The extraction rules' 0.336 and 0.356 ohm/sq read
# the drop lower.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1e-10

# ACTIVITY
# The clear runs with scan_mode high and scan_en low, as capture does, but
# before done rises: its workloads read the capture constraints without the
# case analysis that holds done
if {[dict exists $workloads $workload drop]} {
  set drop [dict get $workloads $workload drop]
  set copy $work/$stem.sdc
  set kept {}
  set dropped 0
  if {[catch {
    set handle [open $sdc_path]
    foreach line [split [read $handle] \n] {
      if {[string match {*set_case_analysis*} $line] && [string first $drop $line] >= 0} {
        incr dropped
      } else {
        lappend kept $line
      }
    }
    close $handle
    set handle [open $copy w]
    puts $handle [join $kept \n]
    close $handle
  } message]} {
    blocked "cannot copy $sdc_path without the case analysis on $drop: $message"
  } elseif {$dropped != 1} {
    blocked "$sdc_path has $dropped case analysis lines on $drop, not 1"
  } else {
    puts "$stem: $sdc_path read without its case analysis on $drop"
  }
  set sdc_path $copy
}
if {[catch {read_sdc $sdc_path} message]} {
  blocked "cannot read $sdc_path: $message"
}
if {[file readable $spef_path]} {
  if {[catch {read_spef -corner tt $spef_path} message]} {
    blocked "cannot read $spef_path: $message"
  }
} else {
  blocked "no parasitics at $spef_path"
  estimate_parasitics -placement
}

# The simulation dumps the nets of the flat netlist over its shift window,
# between $dumpon and $dumpoff. The VCD reader of the timer takes pins only
# and rejects $dumpon, so the toggles and high time of each net are counted
# here over the window and given to every pin on the net.
proc counted {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc read_window {path scope} {
  set in [open $path]
  set wanted [split $scope /]
  set scopes {}
  set bits {}
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      {$scope} { lappend scopes [lindex $fields 2] }
      {$upscope} { set scopes [lrange $scopes 0 end-1] }
      {$var} {
        if {$scopes ne $wanted} continue
        lassign $fields - - width code name range
        set name [string map {\\ {}} $name]
        if {$width == 1} {
          dict lappend bits $code $name
        } elseif {[regexp {^\[(\d+):(\d+)\]$} $range -> msb lsb]} {
          set step [expr {$msb >= $lsb ? 1 : -1}]
          for {set j 0} {$j < $width} {incr j} {
            dict lappend bits $code:$j "$name\[[expr {$lsb + $step * $j}]\]"
          }
        }
      }
      {$timescale} {
        while {![string match {*$end*} $line] && [gets $in more] >= 0} {
          append line " " $more
        }
        if {![regexp {\$timescale\s+(\d+)\s*([munpf]?s)} $line -> count unit]} {
          error "unknown timescale: $line"
        }
        set seconds [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
      }
      {$enddefinitions} break
    }
  }
  if {![info exists seconds]} {
    error "no timescale"
  }

  set time 0
  set start ""
  set skipping 0
  set value {}
  set since {}
  set high {}
  set toggles {}
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    set first [string index $line 0]
    if {$first eq "#"} {
      set time [string range $line 1 end]
      continue
    }
    if {$line eq {$dumpoff}} {
      if {$start ne ""} break
      set skipping 1
      continue
    }
    if {$line eq {$dumpon}} {
      set skipping 0
      continue
    }
    if {$skipping || $first eq "$" || $line eq ""} continue
    if {$start eq ""} {
      set start $time
    }
    if {$first in {b B}} {
      lassign [split [string range $line 1 end]] vector code
      if {![dict exists $bits $code:0]} continue
      set width [llength [dict keys $bits $code:*]]
      set pad [expr {[string index $vector 0] in {x z X Z} ? [string index $vector 0] : 0}]
      set vector [string repeat $pad [expr {max(0, $width - [string length $vector])}]]$vector
      set changes {}
      for {set j 0} {$j < $width} {incr j} {
        lappend changes $code:$j [string index $vector end-$j]
      }
    } else {
      set changes [list [string range $line 1 end] $first]
    }
    foreach {key level} $changes {
      if {![dict exists $value $key]} {
        dict set value $key $level
        dict set since $key $time
        continue
      }
      set old [dict get $value $key]
      if {$old eq $level} continue
      if {$old eq "1"} {
        dict set high $key [expr {[counted $high $key] + $time - [dict get $since $key]}]
      }
      if {"$old$level" in {01 10}} {
        dict incr toggles $key
      }
      dict set value $key $level
      dict set since $key $time
    }
  }
  close $in
  if {$start eq "" || $time <= $start} {
    error "no shift window"
  }

  set span [expr {double($time - $start)}]
  set nets {}
  dict for {key names} $bits {
    if {![dict exists $value $key]} continue
    set on [counted $high $key]
    if {[dict get $value $key] eq "1"} {
      set on [expr {$on + $time - [dict get $since $key]}]
    }
    foreach name $names {
      dict set nets $name [list [counted $toggles $key] [expr {$on / $span}]]
    }
  }
  return [list [expr {$seconds * $span}] $nets]
}

# The bench's SAIF holds the toggles and high time of each net over the
# whole run, which is what sign-off's power check averages too
proc read_saif_nets {path scope} {
  set in [open $path]
  set wanted [split $scope /]
  set groups {}
  set nets {}
  set duration ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)\s*\)$} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*([munpf]?s)\s*\)$} $line -> count unit]} {
      set seconds [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
      continue
    }
    if {[regexp {^\(INSTANCE\s+"?([^\s"]+)"?$} $line -> name]} {
      lappend groups $name
      continue
    }
    set opened [regexp -all {\(} $line]
    set closed [regexp -all {\)} $line]
    if {$opened > $closed} {
      lappend groups "([string range $line 1 end]"
      continue
    }
    if {$closed > $opened} {
      set groups [lrange $groups 0 end-[expr {$closed - $opened}]]
      continue
    }
    if {[lindex $groups end] ne "(NET"
        || [lsearch -all -inline -not -glob [lrange $groups 0 end-1] (*] ne $wanted} continue
    if {![regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high toggles]} {
      error "unread net line: $line"
    }
    dict set nets [string map {\\ {}} $name] [list $toggles $high]
  }
  close $in
  if {![info exists seconds] || $duration eq "" || $duration <= 0} {
    error "no timescale or duration"
  }
  if {[dict size $nets] == 0} {
    error "no net under $scope"
  }
  dict for {name values} $nets {
    lassign $values toggles high
    dict set nets $name [list $toggles [expr {double($high) / $duration}]]
  }
  return [list [expr {$seconds * $duration}] $nets]
}

set activity_nets {}
set window 0
if {![file readable $activity_path]} {
  blocked "no [lindex $title 0] activity at $activity_path"
} elseif {[catch {
  if {[file extension $activity_path] eq ".saif"} {
    read_saif_nets $activity_path $activity_scope
  } else {
    read_window $activity_path $activity_scope
  }
} result]} {
  blocked "cannot read the [dict get $workloads $workload run] of $activity_path: $result"
} else {
  lassign $result window activity_nets
  puts [format "$stem: %d nets over a window of %.1f ns in %s" [dict size $activity_nets] [expr {1e9 * $window}] $activity_path]
}

# Densities are given in transitions per time unit of the libraries
set per_unit [sta::time_ui_sta 1.0]
set groups {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name [$pin net]]]
    if {[dict exists $activity_nets $name]} {
      lassign [dict get $activity_nets $name] toggles duty
      dict lappend groups [format "%.6g %.4f" [expr {$per_unit * $toggles / $window}] $duty] $pin
    }
  }
}
dict for {key members} $groups {
  lassign $key density duty
  set_power_activity -pins $members -density $density -duty $duty
}

# Pins that take their activity from the simulation, out of every signal
# pin of a cell with a Liberty view
set pins 0
set annotated 0
set signal_pins {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    lappend signal_pins $pin
    if {[$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "$stem: activity from %s on %d of %d pins (%.1f%%)" [file tail $activity_path] $annotated $pins $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  blocked [format "activity on %.1f%% of the pins, below %.0f%%" $annotated_pct $min_annotated_pct]
}

# POWER
# Each macro's SRAM power from the limits is added to its Liberty power,
# then every instance is scaled to the analysed multiple of the workload.
# The grid solver adds the timer's own power of each instance to the power
# set here, so the activity is cleared once the powers are known, and the
# leakage that the timer still gives is taken off the set power.
set macro_mw {}
if {[catch {
  set text [read [set handle [open $limits_path]]]
  close $handle
  regexp {macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries
  foreach {- name value} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $entries] {
    dict set macro_mw $name $value
  }
} message] || [dict size $macro_mw] == 0} {
  blocked "no macro_mw table in $limits_path"
}

set scene [sta::cmd_scene]
set cell_w 0.0
set macro_w 0.0
set macro_count 0
set left_w 0.0
if {[catch {
  set powers {}
  foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {[dict exists $macro_mw $master]} {
      set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
      set macro_w [expr {$macro_w + $watts}]
      incr macro_count
    } else {
      set cell_w [expr {$cell_w + $watts}]
    }
    lappend powers $inst $watts
  }

  set_power_activity -pins $signal_pins -density 0 -duty 0
  foreach {inst watts} $powers {
    set left [lindex [sta::instance_power $inst $scene] 3]
    set left_w [expr {$left_w + $left}]
    if {$watts > 0} {
      psm::set_inst_power [sta::sta_to_db_inst $inst] $scene [expr {max(0.0, $scale * $watts - $left)}]
    }
  }
} message]} {
  blocked "cannot compute the instance powers: $message"
}
set total_mw [expr {1e3 * $scale * ($cell_w + $macro_w)}]
puts [format "$stem: power %.2f mW at 1x (cells %.2f, %d macros %.2f), %.2f mW at %gx" \
  [expr {1e3 * ($cell_w + $macro_w)}] [expr {1e3 * $cell_w}] $macro_count [expr {1e3 * $macro_w}] $total_mw $scale]
puts [format "$stem: the timer's own power with the activity cleared, %.2f mW, is taken off the set powers" [expr {1e3 * $left_w}]]
if {$macro_count == 0} {
  blocked "no SRAM macro found for the macro powers"
}

# FEED POINTS
# The grid's own M9 pins would feed every strap, so they become plain wires
# and the bump points become the only pins of each net
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbBTerm_create $net $name
  }
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $supply : 0.0}]
}

# Points on the M9 straps under each pad, as written for sign-off
proc feed_points {map tag} {
  set toml $::work/sources_$tag.toml
  if {[catch {exec python3 scripts/power_sources.py --bumps $map --odb $::odb_path --out $toml} message]} {
    error "no feed points from $map: [lindex [split $message \n] 0]"
  }
  set text [read [set handle [open $toml]]]
  close $handle
  set points {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> name]} continue
    if {[regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y] && $name ne ""} {
      dict lappend points $name [list $layer $x $y]
    }
  }
  return $points
}

# Each point becomes a square as wide as its strap, kept on the strap
proc source_boxes {name points} {
  set dbu $::dbu
  set boxes {}
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap {}
    foreach wire [[$::block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
            && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set strap $box
          break
        }
      }
      if {$strap ne ""} break
    }
    if {$strap eq ""} {
      error "point ($point) lies on no $layer wire of $name"
    }
    set width [expr {min([$strap getDX], [$strap getDY])}]
    set left [expr {min(max($x - $width / 2, [$strap xMin]), [$strap xMax] - $width)}]
    set bottom [expr {min(max($y - $width / 2, [$strap yMin]), [$strap yMax] - $width)}]
    lappend boxes [list $layer $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]]
  }
  return $boxes
}

# Macros are reported apart from the cells, and physical-only cells, which
# draw no current, stay out of the average and of the nearest cell
set macro_names {}
set physical_names {}
set logic_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_names [$inst getName] 1
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    dict set physical_names [$inst getName] 1
    continue
  }
  set box [$inst getBBox]
  lappend logic_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc nearest_instance {x y} {
  set x [expr {$x * $::dbu}]
  set y [expr {$y * $::dbu}]
  set best ""
  set best_distance Inf
  foreach entry $::logic_boxes {
    lassign $entry name left bottom right top
    set dx [expr {max($left - $x, 0, $x - $right)}]
    set dy [expr {max($bottom - $y, 0, $y - $top)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# MAPS
# The solver's IR heat map on M1, where the cells take their supply, drawn
# without a display. Labels need the GUI, so the worst spot is given in the
# report only. A picture over the size budget is drawn again coarser.
set picture_budget 300000
proc draw_map {name path} {
  file delete $path
  gui::set_heatmap IRDrop Net $name
  gui::set_heatmap IRDrop Corner tt
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  gui::set_heatmap IRDrop Alpha 255
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  foreach resolution {0.3 0.45 0.6} {
    save_image -resolution $resolution \
      -display_option [list "Heat Maps/IR Drop" true] \
      -display_option [list "Layers/*" false] \
      -display_option [list "Instances/StdCells/*" false] \
      -display_option [list "Instances/Physical/*" false] $path
    if {[file exists $path] && [file size $path] <= $::picture_budget} break
  }
  if {![file exists $path]} {
    error "no picture written"
  }
  return [file size $path]
}

# STATIC ANALYSIS
# Returns the worst drop in volts with its instance and place, overall and
# among standard cells, and the average drop over the supply pins of cells
# and macros
proc analyse {name points tag picture} {
  set net [$::block findNet $name]
  set port [lindex [$net getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach box [source_boxes $name $points] {
    lassign $box layer left bottom right top
    odb::dbBox_create $pin [$::tech findLayer $layer] $left $bottom $right $top
  }
  $pin setPlacementStatus FIRM

  set voltages $::work/${tag}_$name.voltage.csv
  file delete $voltages
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $name -corner tt -voltage_file $voltages} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "analyze_power_grid: $message"
  }
  if {[regexp {PSM-007[123]\]} $log]} {
    error "the solver found no node under the feed points and placed its own"
  }
  if {![file readable $voltages]} {
    error "analyze_power_grid wrote no voltages"
  }

  set handle [open $voltages]
  set header [split [string trim [gets $handle]] ,]
  set column_inst [lsearch -exact $header Instance]
  set column_x [lsearch -exact $header "X location"]
  set column_y [lsearch -exact $header "Y location"]
  set column_v [lsearch -exact $header Voltage]
  set nominal [expr {$name eq "VDD" ? $::supply : 0.0}]
  set worst {-1 "" 0 0}
  set worst_cell {-1 "" 0 0}
  set sum 0.0
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set inst [lindex $fields $column_inst]
    if {$inst eq ""} continue
    set drop [expr {abs([lindex $fields $column_v] - $nominal)}]
    set here [list $drop $inst [lindex $fields $column_x] [lindex $fields $column_y]]
    if {$drop > [lindex $worst 0]} {
      set worst $here
    }
    if {$drop > [lindex $worst_cell 0] && ![dict exists $::macro_names $inst]} {
      set worst_cell $here
    }
    if {![dict exists $::physical_names $inst]} {
      set sum [expr {$sum + $drop}]
      incr count
    }
  }
  close $handle
  if {[lindex $worst 0] < 0 || $count == 0} {
    error "no instance voltage in $voltages"
  }

  # The map is drawn while this net's solution is the solver's last
  set drawn ""
  if {$picture ne "" && [catch {draw_map $name $picture} size]} {
    set drawn "no map: $size"
    puts "$::stem: $name $drawn"
  } elseif {$picture ne ""} {
    puts [format "$::stem: %s map %s, %.0f kB" $name $picture [expr {$size / 1e3}]]
  }
  return [list $worst $worst_cell [expr {$sum / $count}] $drawn]
}

# The alternating map is a note only, and none skips it
set maps [list bumps $bumps_path]
if {$alternating_path ne "none"} {
  lappend maps alternating $alternating_path
}
set results {}
foreach {tag map} $maps {
  if {[catch {feed_points $map $tag} points]} {
    foreach name {VDD VSS} {
      dict set results $tag $name [list error $points]
    }
    continue
  }
  foreach name {VDD VSS} {
    set picture [expr {$tag eq "bumps" ? "$reports/${stem}_[string tolower $name].png" : ""}]
    if {![dict exists $points $name]} {
      dict set results $tag $name [list error "$map gives no feed point of $name"]
    } elseif {[catch {analyse $name [dict get $points $name] $tag $picture} found]} {
      dict set results $tag $name [list error $found]
    } else {
      dict set results $tag $name [list ok {*}[lrange $found 0 1] [llength [dict get $points $name]] {*}[lrange $found 2 3]]
    }
  }
}

# RESULTS
set failures 0
set rows {}
set rails {}
foreach name {VDD VSS} {
  set check ${stem}_[string tolower $name]
  lassign [dict get $results bumps $name] status worst worst_cell count average drawn
  if {$status ne "ok"} {
    puts "check $check: FAIL cannot be judged: $worst"
    incr failures
    continue
  }
  lassign $worst drop
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $limit_pct && [llength $blockers] == 0 ? "PASS" : "FAIL"}]
  set detail [format "worst drop %.2f mV (%.2f%% of %g V), limit %g%%" [expr {1e3 * $drop}] $pct $supply $limit_pct]
  if {[llength $blockers]} {
    append detail "; [join $blockers {; }]"
  }
  puts "check $check: $verdict $detail"
  if {$verdict eq "FAIL"} {
    incr failures
  }
  foreach {kind place} [list any $worst cell $worst_cell] {
    lassign $place drop inst x y
    lappend rows [list bumps $name $kind [format %.3f [expr {1e3 * $drop}]] [format %.3f [expr {100.0 * $drop / $supply}]] $inst $x $y $count]
  }

  lassign $worst drop inst x y
  set nearest [expr {[dict exists $physical_names $inst] ? [nearest_instance $x $y] : $inst}]
  set picture [expr {$drawn eq "" ? "$reports/${stem}_[string tolower $name].png" : "none"}]
  lappend rails [list $workload $name $scale [format %.3f $total_mw] [format %.4f [expr {1e3 * $drop}]] \
    [format %.4f $pct] $x $y $inst $nearest [format %.4f [expr {1e3 * $average}]] \
    [format %.4f [expr {100.0 * $average / $supply}]] $limit_pct $verdict $picture]
  puts [format "$stem: %s worst %.2f mV (%.2f%%) at (%s, %s) um, %s%s; average %.2f mV (%.2f%%)" \
    $name [expr {1e3 * $drop}] $pct $x $y $inst [expr {$nearest ne $inst ? " beside $nearest" : ""}] \
    [expr {1e3 * $average}] [expr {100.0 * $average / $supply}]]
}

set notes {}
foreach name [expr {[dict exists $results alternating] ? {VDD VSS} : {}}] {
  lassign [dict get $results alternating $name] status worst worst_cell count
  if {$status ne "ok"} {
    lappend notes "$name not analysed ($worst)"
    continue
  }
  lassign $worst drop
  lappend notes [format "%s %.2f mV (%.2f%%)" $name [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}]]
  foreach {kind place} [list any $worst cell $worst_cell] {
    lassign $place drop inst x y
    lappend rows [list alternating $name $kind [format %.3f [expr {1e3 * $drop}]] [format %.3f [expr {100.0 * $drop / $supply}]] $inst $x $y $count]
  }
}
if {[llength $notes]} {
  puts "note ${stem}_alternating: VDD and VSS alternating on one 50 um array, worst drop [join $notes {, }]"
}

# REPORTS
set handle [open $reports/${stem}_worst.csv w]
puts $handle "map,net,worst_of,drop_mv,drop_pct,instance,x_um,y_um,feed_points"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle

set handle [open $reports/${stem}_rails.csv w]
puts $handle "workload,net,scale,power_mw,worst_mv,worst_pct,x_um,y_um,instance,nearest,average_mv,average_pct,limit_pct,verdict,map"
foreach rail $rails {
  puts $handle [join $rail ,]
}
close $handle

set handle [open $reports/${stem}.rpt w]
puts $handle "Static IR drop of the $title at TT ($supply V)"
puts $handle ""
puts $handle "database     $odb_path"
puts $handle "parasitics   $spef_path"
puts $handle "activity     $activity_path (scope $activity_scope), [format %.1f $annotated_pct]% of $pins pins"
puts $handle "bump map     $bumps_path"
puts $handle "alternating  $alternating_path"
puts $handle [format "power        %.2f mW at 1x, cells %.2f, macros %.2f (%d), analysed at %gx: %.2f mW" \
  [expr {1e3 * ($cell_w + $macro_w)}] [expr {1e3 * $cell_w}] [expr {1e3 * $macro_w}] $macro_count $scale $total_mw]
puts $handle [format "layers       M7 %.3f, M8 %.3f, M9 %.3f ohm/sq" \
  [[$tech findLayer M7] getResistance] [[$tech findLayer M8] getResistance] [[$tech findLayer M9] getResistance]]
puts $handle ""
puts $handle "Worst drop of each rail, over every instance and over standard cells alone"
puts $handle ""
puts $handle [format "%-12s %-4s %-5s %9s %7s %7s %9s %9s  %s" map net of drop_mV drop_% points x_um y_um instance]
foreach row $rows {
  lassign $row tag name kind drop pct inst x y count
  puts $handle [format "%-12s %-4s %-5s %9.2f %7.2f %7d %9.2f %9.2f  %s" $tag $name $kind $drop $pct $count $x $y $inst]
}
puts $handle ""
puts $handle "Average drop over the supply pins of cells and macros, bump map"
puts $handle ""
puts $handle [format "%-4s %10s %9s  %s" net average_mV average_% map]
foreach rail $rails {
  lassign $rail - name - - - - - - - - average average_pct - - picture
  puts $handle [format "%-4s %10.2f %9.2f  %s" $name $average $average_pct $picture]
}
foreach blocker $blockers {
  puts $handle "blocked: $blocker"
}
close $handle

if {$failures} {
  puts "check_ir: $failures checks failed"
} else {
  puts "check_ir: all checks passed"
}
