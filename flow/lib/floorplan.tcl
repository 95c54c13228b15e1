source $::env(FLOW_DIR)/load.tcl
read_db $build/1_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {$frozen_area / $target_utilisation}]

# OUTLINE
# The die is 1.4:1. The core sits inside it by 2.16 um, a whole number of rows,
# sites and M4 tracks, so that macros flush with the south edge stay on track.
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set ratio $outline_ratio
set b [expr {-2.0 * ($margin_x + $ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]

# Macros flush with the north edge keep their pins on the M4 tracks only when
# that edge lies on the M4 pitch. Of the two row counts on that pitch around
# the estimate, the one whose core comes nearer the wanted area is taken.
set pin_pitch [expr {[[$tech findLayer $pin_layer_horizontal] getPitch] / double($dbu)}]
proc on_pitch {rows} {
  upvar margin_y margin_y row_height row_height pin_pitch pin_pitch
  return [expr {abs(fmod($margin_y + $rows * $row_height + 1e-9, $pin_pitch)) < 1e-6}]
}
set lower $rows
while {![on_pitch $lower]} {
  incr lower -1
}
set upper $rows
while {![on_pitch $upper]} {
  incr upper
}
set rows $lower
set best_error inf
foreach candidate [list $lower $upper] {
  set height [expr {$candidate * $row_height + 2 * $margin_y}]
  set width [expr {round($ratio * $height / $site_width) * $site_width - 2 * $margin_x}]
  set error [expr {abs($width * $candidate * $row_height - $core_area)}]
  if {$error < $best_error} {
    set rows $candidate
    set best_error $error
  }
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round($ratio * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
puts [format "floorplan: scan netlist cells %.1f um2, macros %.1f um2, frozen area %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.1f um2)" \
  $cell_area $macro_area $frozen_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# BLOCK FLOORPLAN
source $::env(BLOCK_DIR)/floorplan.tcl

# MACRO LEGALITY
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "floorplan: macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro $name lies outside the core"
  }
  foreach {low high edge} [list [$box xMin] [$core xMin] west [$box yMin] [$core yMin] south [$core xMax] [$box xMax] east [$core yMax] [$box yMax] north] {
    set gap [expr {($low - $high) / double($dbu)}]
    if {$gap < 0} {
      set gap [expr {-$gap}]
    }
    if {$gap > 0 && $gap < $macro_edge_keepout} {
      error [format "floorplan: macro %s is %.3f um from the %s core edge, neither flush nor %.1f um away" $name $gap $edge $macro_edge_keepout]
    }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set box_other [$other getBBox]
    if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] && [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
      error "floorplan: macros $name and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# FIXED CELLS
# The block names cells that must sit in a box of its own choosing. They are
# packed into the free sites of the box, row by row, and fixed there.
lassign $fixed_box box_west box_south box_east box_north
set box_west [expr {round($box_west * $dbu)}]
set box_south [expr {round($box_south * $dbu)}]
set box_east [expr {round($box_east * $dbu)}]
set box_north [expr {round($box_north * $dbu)}]
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $box_south && [$box yMax] <= $box_north && [$box xMin] <= $box_west && [$box xMax] >= $box_east} {
    lappend free_rows [list [$box yMin] $row]
  }
}
set free_rows [lsort -integer -index 0 $free_rows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box xMax] > $box_west && [$box xMin] < $box_east && [$box yMax] > $box_south && [$box yMin] < $box_north} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set site_step [expr {round($site_width * $dbu)}]
set row_index 0
set cursor $box_west
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fixed_cells] {
  set width [[$inst getMaster] getWidth]
  set placed 0
  while {!$placed && $row_index < [llength $free_rows]} {
    lassign [lindex $free_rows $row_index] row_y row
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(($cursor - $origin) / double($site_step))) * $site_step}]
    set height [expr {[[$row getBBox] yMax] - $row_y}]
    while {$x + $width <= $box_east} {
      set clash 0
      foreach rect $taken {
        lassign $rect left bottom right top
        if {$x < $right && $left < $x + $width && $row_y < $top && $bottom < $row_y + $height} {
          set clash 1
          set x [expr {$origin + int(ceil(($right - $origin) / double($site_step))) * $site_step}]
          break
        }
      }
      if {!$clash} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
        set cursor [expr {$x + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      incr row_index
      set cursor $box_west
    }
  }
  if {!$placed} {
    error "floorplan: no room for [$inst getName] in the box of fixed cells"
  }
}
puts "floorplan: [llength $fixed_cells] cells fixed at the south edge"

write_db $build/2_floorplan.odb
