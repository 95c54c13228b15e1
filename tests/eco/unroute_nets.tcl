# Usage: GOOD_ODB=<routed odb> ECO_ODB=<out odb> ECO_DEF=<out def> ECO_NETS=<out list> openroad -no_init -exit tests/eco/unroute_nets.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# CANDIDATE NETS
# Short data nets of two or three cell pins, away from the clock tree, the
# macros and the ports
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" ||
      [$net getBTermCount] > 0 || [$net getITermCount] < 2 || [$net getITermCount] > 3} {
    continue
  }
  set usable 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [$iterm getSigType] ne "SIGNAL" || $pin in {CLK GCLK} ||
        [regexp {^(ICG|DLL|DHL)} [$master getName]]} {
      set usable 0
      break
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$usable} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span < 3000 || $span > 15000} {
    continue
  }
  lappend candidates [list $net [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# ONE NET PER TILE
# The die is cut into 9 by 6 tiles, and each tile gives the candidate nearest
# its centre
set columns 9
set rows 6
set width [expr {double([$die xMax] - [$die xMin]) / $columns}]
set height [expr {double([$die yMax] - [$die yMin]) / $rows}]
set chosen {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$die xMin] + ($column + 0.5) * $width}]
    set y [expr {[$die yMin] + ($row + 0.5) * $height}]
    set best ""
    set best_distance 1e12
    foreach candidate $candidates {
      lassign $candidate net cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance && abs($cx - $x) < $width / 2 && abs($cy - $y) < $height / 2} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend chosen $best
    }
  }
}
if {[llength $chosen] < 30} {
  error "unroute_nets: only [llength $chosen] tiles hold a candidate net"
}

# UNROUTE
set handle [open $::env(ECO_NETS) w]
foreach net $chosen {
  odb::dbWire_destroy [$net getWire]
  puts $handle [$net getName]
}
close $handle
puts "unroute_nets: [llength $chosen] nets unrouted out of [llength $candidates] candidates"

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
