set wire_path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]

# Shapes of a wire as {wire layer x1 y1 x2 y2}, {via via x y} and
# {patch layer x1 y1 x2 y2}, with layer and via objects. The path iterator
# leaves out the router's patches (RECT in DEF), so they are read from the
# encoding, relative to the point before them.
proc wire_shapes {wire} {
  global wire_path_iterator wire_path wire_path_shape wire_decoder
  set shapes {}
  $wire_path_iterator begin $wire
  while {[$wire_path_iterator getNextPath $wire_path]} {
    while {[$wire_path_iterator getNextShape $wire_path_shape]} {
      set shape [$wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$wire_path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $wire_decoder begin $wire
  while {[set opcode [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [$wire_decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$wire_decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$wire_decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$wire_decoder getJunctionId]
      lappend shapes [list patch $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
  }
  return $shapes
}

# A wire's encoding, one Tcl list an opcode, with layers, vias, rules and pins
# by name. Points and vias carry their junction number.
proc wire_operations {wire} {
  global wire_decoder
  set operations {}
  $wire_decoder begin $wire
  while {[set opcode [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$wire_decoder getJunctionId]
    switch $opcode {
      0 {
        lappend operations [list path [[$wire_decoder getLayer] getName] [$wire_decoder getWireType]]
      }
      1 {
        lappend operations [list junction [$wire_decoder getJunctionValue] [[$wire_decoder getLayer] getName] [$wire_decoder getWireType]]
      }
      4 {
        lappend operations [list point $id {*}[$wire_decoder getPoint]]
      }
      5 {
        lappend operations [list point $id {*}[$wire_decoder getPoint_ext]]
      }
      6 {
        lappend operations [list via $id [[$wire_decoder getVia] getName]]
      }
      7 {
        lappend operations [list tech_via $id [[$wire_decoder getTechVia] getName]]
      }
      8 {
        set deltas {}
        for {set i 0} {$i < 4} {incr i} {
          lappend deltas [$wire getData [expr {$id + $i}]]
        }
        lappend operations [list rect {*}$deltas]
      }
      9 {
        set iterm [$wire_decoder getITerm]
        lappend operations [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend operations [list bterm [[$wire_decoder getBTerm] getName]]
      }
      11 {
        set rule [$wire_decoder getRule]
        lappend operations [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      default {
        error "wire opcode $opcode of [[$wire getNet] getName] is not taken"
      }
    }
  }
  return $operations
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
