# Usage: BLOCK_DIR=flow/txsec ECO_ODB=<edited odb> ECO_WIRES=<eco_wires.txt from route_nets.tcl> ECO_OUT=<spliced odb> openroad -no_init -exit eco/splice_wires.tcl
source $::env(BLOCK_DIR)/setup.tcl
source [file join [file dirname [info script]] wire_shapes.tcl]

proc fail {message} {
  puts "splice_wires: FAIL $message"
  exit 1
}

if {[catch {read_db $::env(ECO_ODB)} message]} {
  fail "cannot read $::env(ECO_ODB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ROUTED WIRES
if {[catch {open $::env(ECO_WIRES)} handle]} {
  fail "cannot read $::env(ECO_WIRES)"
}
set wires [dict create]
set pins [dict create]
set name ""
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    net {
      set name [lindex $line 1]
      set operations {}
    }
    pins {
      dict set pins $name [lrange $line 1 end]
    }
    end {
      dict set wires $name $operations
      set name ""
    }
    default {
      if {$name eq ""} {
        fail "wire line outside a net in $::env(ECO_WIRES): $line"
      }
      lappend operations $line
    }
  }
}
close $handle
if {$name ne ""} {
  fail "the wire of $name in $::env(ECO_WIRES) has no end"
}
if {[dict size $wires] == 0} {
  fail "no wires in $::env(ECO_WIRES)"
}

proc layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name"
  }
  return $layer
}

# SPLICE
# Junction and point numbers in the file are those of the scratch database.
# The encoder gives its own, so junctions are mapped through them, and the
# encoded wire is read back and must match the file.
set encoder [odb::dbWireEncoder]
dict for {name operations} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $::env(ECO_ODB)"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    fail "$name in $::env(ECO_ODB) is special or still has wiring"
  }

  # A DEF written before the last edit would give wires to other pins
  if {![dict exists $pins $name] || [pin_names $net] ne [dict get $pins $name]} {
    fail "$name: its pins in $::env(ECO_ODB) are not those that were routed"
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $operations]
  for {set i 0} {$i < $count} {incr i} {
    set operation [lindex $operations $i]
    set next [lindex $operations [expr {$i + 1}]]
    set rule ""
    if {[lindex $operation 0] in {path junction} && [lindex $next 0] eq "rule"} {
      set ndr [$block findNonDefaultRule [lindex $next 1]]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule [lindex $next 1]]
      }
      if {$ndr eq "NULL" || [set rule [$ndr getLayerRule [layer [lindex $next 2]]]] eq "NULL"} {
        fail "$name: no rule [lrange $next 1 2]"
      }
    }
    switch [lindex $operation 0] {
      path {
        lassign $operation - layer_name type
        if {$rule eq ""} {
          $encoder newPath [layer $layer_name] $type
        } else {
          $encoder newPath [layer $layer_name] $type $rule
        }
      }
      junction {
        lassign $operation - id layer_name type
        if {![dict exists $ids $id]} {
          fail "$name: junction on unknown point $id"
        }
        if {$rule eq ""} {
          $encoder newPath [dict get $ids $id] $type
        } else {
          $encoder newPath [dict get $ids $id] $type $rule
        }
      }
      point {
        set id [lindex $operation 1]
        dict set ids $id [$encoder addPoint {*}[lrange $operation 2 end]]
      }
      tech_via {
        lassign $operation - id via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          fail "$name: no technology via $via_name"
        }
        dict set ids $id [$encoder addTechVia $via]
      }
      via {
        lassign $operation - id via_name
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          fail "$name: no via $via_name in the block"
        }
        dict set ids $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $operation 1 4]
      }
      iterm {
        set inst [$block findInst [lindex $operation 1]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [lindex $operation 2]]] eq "NULL"} {
          fail "$name: no pin [join [lrange $operation 1 2] /]"
        }
        $encoder addITerm $iterm
      }
      bterm {
        set bterm [$block findBTerm [lindex $operation 1]]
        if {$bterm eq "NULL"} {
          fail "$name: no port [lindex $operation 1]"
        }
        $encoder addBTerm $bterm
      }
      rule {
      }
      default {
        fail "$name: unknown wire line $operation"
      }
    }
  }
  $encoder end

  # Point numbers follow the encoding, so they are compared through the map
  set scratch_ids [dict create]
  dict for {id mapped} $ids {
    dict set scratch_ids $mapped $id
  }
  if {[catch {wire_operations $wire} encoding]} {
    fail "$name: $encoding"
  }
  set encoded {}
  foreach operation $encoding {
    if {[lindex $operation 0] in {point via tech_via junction}} {
      set operation [lreplace $operation 1 1 [dict get $scratch_ids [lindex $operation 1]]]
    }
    lappend encoded $operation
  }
  if {$encoded ne $operations} {
    fail "$name: the encoded wire differs from $::env(ECO_WIRES)"
  }
}
puts "splice_wires: [dict size $wires] wires encoded and read back"

# CONNECTIVITY
# Each changed net's shapes are joined where they touch on a layer, a via
# joining its layers' boxes, and every pin of the net must end in one group
# with every shape. No route guide takes part.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x1 y1 x2 y2
      switch $orient {
        R0 {
          set rect [list $x1 $y1 $x2 $y2]
        }
        MX {
          set rect [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]]
        }
        MY {
          set rect [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2]
        }
        R180 {
          set rect [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]]
        }
        default {
          fail "[$inst getName] has orientation $orient, which the connectivity check does not take"
        }
      }
      lassign $rect x1 y1 x2 y2
      lappend boxes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $boxes
}

proc root {parents node} {
  while {[dict get $parents $node] != $node} {
    set node [dict get $parents $node]
  }
  return $node
}

# Each group is one shape, pin or via, as a list of {layer x1 y1 x2 y2}
proc connected_parts {groups} {
  set parents [dict create]
  set count [llength $groups]
  for {set i 0} {$i < $count} {incr i} {
    dict set parents $i $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touching 0
      foreach a [lindex $groups $i] {
        foreach b [lindex $groups $j] {
          lassign $a layer_a ax1 ay1 ax2 ay2
          lassign $b layer_b bx1 by1 bx2 by2
          if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
            set touching 1
            break
          }
        }
        if {$touching} {
          break
        }
      }
      if {$touching} {
        dict set parents [root $parents $i] [root $parents $j]
      }
    }
  }
  set parts [lsort -unique [lmap i [dict keys $parents] {root $parents $i}]]
  return [llength $parts]
}

set broken {}
dict for {name operations} $wires {
  set net [$block findNet $name]
  set groups {}
  foreach iterm [$net getITerms] {
    lappend groups [pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups $boxes
  }
  set pins [llength $groups]
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend groups $boxes
    } else {
      lassign $shape - layer x1 y1 x2 y2
      lappend groups [list [list [$layer getName] $x1 $y1 $x2 $y2]]
    }
  }
  foreach group [lrange $groups $pins end] {
    foreach box $group {
      set level [[layer [lindex $box 0]] getRoutingLevel]
      if {$level > [[layer $top_signal_layer] getRoutingLevel]} {
        fail "$name has wiring on [lindex $box 0], above $top_signal_layer"
      }
    }
  }
  set parts [connected_parts $groups]
  if {$pins < 2 || $parts != 1} {
    puts "splice_wires: open on $name, $pins pins and [expr {[llength $groups] - $pins}] shapes in $parts connected parts"
    lappend broken $name
  }
}
if {[llength $broken] > 0} {
  fail "[llength $broken] of [dict size $wires] spliced nets are open: [join $broken { }]"
}
puts "splice_wires: [dict size $wires] spliced nets connected, every pin and shape in one part"

write_db $::env(ECO_OUT)
puts "splice_wires: written $::env(ECO_OUT)"
