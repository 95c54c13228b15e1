set kind $::env(BAD_KIND)
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spares are dont_touch, which odb refuses to destroy
set general [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
  if {[regexp {^spare_c([0-9]+)_} $name -> number]} {
    dict lappend general $number $inst
  }
}
if {[dict size $general] == 0} {
  error "bad_database: no general spare cluster (spare_c<NN>_*) in $::env(GOOD_ODB)"
}

# MOST ISOLATED GENERAL CLUSTER
# The clusters are planned closer than the bound, so a cluster whose nearest
# neighbour is close leaves no cell uncovered when it goes. The cluster whose
# nearest neighbouring cluster is farthest away is taken, so that its own
# cells are left about that far from a free spare.
set centres [dict create]
dict for {number members} $general {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict set centres $number [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set best -1
dict for {number centre} $centres {
  lassign $centre x y
  set nearest Inf
  dict for {other other_centre} $centres {
    if {$other eq $number} {
      continue
    }
    lassign $other_centre other_x other_y
    set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
  }
  if {$nearest > $best} {
    set best $nearest
    set chosen $number
  }
}
set members [dict get $general $chosen]
set cluster [format "general cluster c%s, %.1f um from its nearest neighbouring cluster" $chosen [expr {$best / $dbu}]]

switch -- $kind {
  cluster {
    foreach inst $members {
      odb::dbInst_destroy $inst
    }
    puts "bad_database: $cluster, deleted with its [llength $members] instances spare_c${chosen}_*"
  }
  used {
    # Every spare of the cluster drives a net of its own, as after an ECO
    set driven 0
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT" && [$iterm getNet] eq "NULL"} {
          $iterm connect [odb::dbNet_create $block eco_[$inst getName]_[$mterm getName]]
          incr driven
        }
      }
    }
    puts "bad_database: $cluster, $driven outputs of spare_c${chosen}_* given a net"
  }
  name {
    # A NAND3 is not a kind of the inventory, so its name parses as none
    set first [lindex $members 0]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster NAND3xp33_ASAP7_75t_R] spare_c99_nand3]
    $inst setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $inst setPlacementStatus PLACED
    puts "bad_database: spare_c99_nand3 added on top of [$first getName]"
  }
  bare {
    foreach inst $spares {
      odb::dbInst_destroy $inst
    }
    puts "bad_database: every spare deleted, [llength $spares] instances"
  }
  default {
    error "bad_database: unknown kind '$kind'"
  }
}

write_db $::env(BAD_ODB)
