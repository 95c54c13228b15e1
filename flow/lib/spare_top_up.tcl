# SPARE TOP-UP
# The general clusters are planned on the global placement, and the shift and
# route stages' repair then adds repeaters where no logic stood: in run 18 the
# shift stage put wire11086 on a long net at (157.4, 26.1), 33.6 um from the
# nearest free spares against the bound of 25 um. No stage after the route
# stage's repair adds a cell, so there each standard cell farther than the
# bound less spare_top_up_margin_um from the centre of every general cluster
# is covered by new general clusters, planned by the same cover as the first
# ones (scripts/spare_plan.py --exact). Each new cluster's flop goes to the
# group with the fewest flops, which keeps every group within a quarter of the
# flops rounded up, and hangs on that group's nearest ungated leaf net, as the
# tree stage does for the first ones. The caller legalises the new cells.
# Needs spares.tcl and scripts/scan_trace.tcl.

# Centre of each general cluster in um, from the box around its cells
proc general_cluster_centres {} {
  global spare_prefix
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}c(\[0-9\]+)_" [$inst getName] -> number]} {
      continue
    }
    set box [$inst getBBox]
    set number [scan $number %d]
    if {[dict exists $boxes $number]} {
      lassign [dict get $boxes $number] x0 y0 x1 y1
      dict set boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres [dict create]
  dict for {number box} $boxes {
    lassign $box x0 y0 x1 y1
    dict set centres $number [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
  return $centres
}

# Standard cells that are not spares, each as name, x and y in um
proc top_up_cells {} {
  global spare_prefix
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] || [scan_cell_kind $inst] in {macro physical}} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $cells
}

# Farthest cell from a general cluster's centre: distance in um and name
proc farthest_from_clusters {cells centres} {
  set worst 0.0
  set worst_name ""
  set points [dict values $centres]
  foreach cell $cells {
    lassign $cell name x y
    set best ""
    foreach point $points {
      lassign $point cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

proc top_up_spare_clusters {plan_dir} {
  global spare_prefix spare_cluster_cells spare_distance_um spare_margin_um spare_top_up_margin_um
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set threshold [expr {$spare_distance_um - $spare_top_up_margin_um}]
  set centres [general_cluster_centres]
  if {[dict size $centres] == 0} {
    error "spares: top-up: the design has no general cluster"
  }
  set cells [top_up_cells]

  # Cells beyond the threshold from every centre
  set uncovered {}
  foreach cell $cells {
    lassign $cell name x y
    set best ""
    dict for {number point} $centres {
      lassign $point cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best > $threshold} {
      lappend uncovered [list $name $x $y $best]
    }
  }
  lassign [farthest_from_clusters $cells $centres] worst worst_name
  puts [format "spares: top-up: %d cells, farthest %s at %.1f um from a general cluster's centre, %d beyond %.1f um" \
    [llength $cells] [string map {\\ {}} $worst_name] $worst [llength $uncovered] $threshold]
  if {[llength $uncovered] == 0} {
    return 0
  }
  foreach cell [lsort -real -decreasing -index 3 $uncovered] {
    puts [format "spares: top-up: uncovered %s at (%.1f, %.1f), %.1f um" [string map {\\ {}} [lindex $cell 0]] {*}[lrange $cell 1 3]]
  }

  # Plan over the uncovered cells, with every register for the group counts
  file mkdir $plan_dir
  set placement [open $plan_dir/spare_top_up_placement.txt w]
  foreach cell $uncovered {
    puts $placement [format "cell %.3f %.3f" {*}[lrange $cell 1 2]]
  }
  foreach inst [$block getInsts] {
    set kind [scan_cell_kind $inst]
    set box [$inst getBBox]
    if {$kind eq "macro"} {
      puts $placement [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    } elseif {$kind in {scan_flop flop}} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
      if {$group >= 0} {
        puts $placement [format "flop %.3f %.3f %d" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $group]
      }
    }
  }
  set core [$block getCoreArea]
  puts $placement [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  close $placement
  puts [exec python3 scripts/spare_plan.py $plan_dir/spare_top_up_placement.txt $plan_dir/spare_top_up_plan.txt \
    --distance $spare_distance_um --margin $spare_margin_um --exact]

  # GROUPS OF THE NEW FLOPS
  # The plan's group is the one whose registers are nearest, but a group's
  # registers near a macro can all sit behind clock gates: in a trial on run
  # 18's routed database the plan gave a cluster above bank 3 a group whose
  # nearest ungated leaf was 114.6 um away. Each new flop takes instead the
  # group with the nearest ungated leaf among those with room under a quarter
  # of all flops rounded up, counted with the new ones.
  set plan [open $plan_dir/spare_top_up_plan.txt]
  set planned [split [string trim [read $plan]] "\n"]
  close $plan
  set sizes [dict create]
  foreach inst [$block getInsts] {
    if {[scan_cell_kind $inst] in {scan_flop flop}} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
      if {$group >= 0} {
        dict incr sizes $group
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $sizes]]
  set cap [expr {($total + [llength $planned] + 3) / 4}]

  # New clusters, numbered after the last general one
  set next [expr {[tcl::mathfunc::max {*}[dict keys $centres]] + 1}]
  set leaf_nets [ungated_leaf_nets]
  set added 0
  foreach line $planned {
    lassign $line index x y
    set name [format c%02d [expr {$next + $index}]]
    set leaf ""
    dict for {candidate size} $sizes {
      if {$size >= $cap} {
        continue
      }
      lassign [nearest_leaf_net $leaf_nets $candidate [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] net net_distance
      if {$net ne "" && ($leaf eq "" || $net_distance < $distance)} {
        set leaf $net
        set distance $net_distance
        set group $candidate
      }
    }
    if {$leaf eq ""} {
      error "spares: top-up: no group with room under $cap flops has a leaf net for cluster $name"
    }
    dict incr sizes $group
    set made [spare_cluster $name $spare_cluster_cells $x $y $leaf]
    puts [format "spares: top-up: cluster %s at (%.1f, %.1f), %d cells, flop on group %d leaf net %s, driver %.1f um away" \
      $name $x $y [llength $made] $group [$leaf getName] [expr {$distance / double($dbu)}]]
    incr added
  }
  puts "spares: top-up: flops by group after it [join [lmap {group size} [lsort -stride 2 -index 0 -integer $sizes] {string cat $group " " $size}] {, }], at most $cap"
  keep_spares 1
  return $added
}

# After legalisation: the farthest cell from a general cluster's centre
proc report_spare_cover {label} {
  global spare_distance_um spare_top_up_margin_um
  lassign [farthest_from_clusters [top_up_cells] [general_cluster_centres]] worst name
  puts [format "spares: %s: farthest cell %s at %.1f um from a general cluster's centre (top-up threshold %.1f um)" \
    $label [string map {\\ {}} $name] $worst [expr {$spare_distance_um - $spare_top_up_margin_um}]]
}
