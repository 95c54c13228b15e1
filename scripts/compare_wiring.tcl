# Usage: BLOCK_DIR=flow/txsec COMPARE_BEFORE=<odb> COMPARE_AFTER=<odb> [COMPARE_ALLOWED=<net list>] openroad -no_init -exit scripts/compare_wiring.tcl
source $::env(BLOCK_DIR)/setup.tcl
source [file join [file dirname [info script]] .. eco wire_shapes.tcl]

proc fail {message} {
  puts "compare: FAIL $message"
  exit 1
}

foreach name {COMPARE_BEFORE COMPARE_AFTER} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable database in $name"
  }
}
set allowed [dict create]
if {[info exists ::env(COMPARE_ALLOWED)] && $::env(COMPARE_ALLOWED) ne ""} {
  if {[catch {open $::env(COMPARE_ALLOWED)} handle]} {
    fail "cannot read the allowed list $::env(COMPARE_ALLOWED)"
  }
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      dict set allowed [string trim $line] 1
    }
  }
  close $handle
}

# DATABASES
# The second database is read beside the first, outside the application's
# own, since only its objects are walked
if {[catch {read_db $::env(COMPARE_BEFORE)} message]} {
  fail "cannot read $::env(COMPARE_BEFORE): $message"
}
set before [ord::get_db_block]
set after_db [odb::dbDatabase_create]
if {[catch {odb::read_db $after_db $::env(COMPARE_AFTER)} message] || [$after_db getChip] eq "NULL"} {
  fail "cannot read $::env(COMPARE_AFTER)"
}
set after [[$after_db getChip] getBlock]
if {[catch {source $::env(BLOCK_DIR)/clock.tcl} message]} {
  fail "cannot read the clock settings: $message"
}

# CLOCK NETS
# Nets from the clk and scan_clk ports through buffers, inverters, delay
# cells, clock gates and the group muxes, kept where they lead to a flop or
# latch clock, a macro clock pin or a clock gate
proc clock_nets {block} {
  global group_muxes macro_clock_pins
  set queue {}
  foreach port {clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on port $port in [$block getName]"
    }
    lappend queue [$bterm getNet]
  }
  set order {}
  set children [dict create]
  set sinks [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $children $net]} {
      continue
    }
    dict set children $net {}
    lappend order $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next ""
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        dict set sinks $net 1
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[string map {\\ {}} [$inst getName]] in $group_muxes} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master] && $pin eq "CLK"} {
        dict set sinks $net 1
      } elseif {[[$inst getMaster] isBlock] && $pin in $macro_clock_pins} {
        dict set sinks $net 1
      }
      if {$next ne "" && $next ne "NULL"} {
        dict lappend children $net $next
        lappend queue $next
      }
    }
  }
  set reaching [dict create]
  foreach net [lreverse $order] {
    set reach [dict exists $sinks $net]
    foreach child [dict get $children $net] {
      if {[dict exists $reaching [$child getName]]} {
        set reach 1
      }
    }
    if {$reach} {
      dict set reaching [$net getName] 1
    }
  }
  return $reaching
}

# WIRING SIGNATURES
# A net's wiring is the sorted list of its shapes: wire segments, vias at
# their origins, the router's patches and special boxes
proc wiring {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lappend shapes [lreplace $shape 1 1 [[lindex $shape 1] getName]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "special via [$via getName] [$box getViaXY]"
      } else {
        lappend shapes "special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
  }
  return [lsort $shapes]
}

# COMPARISON
set start [clock seconds]
if {[catch {
  set signatures [dict create]
  foreach net [$before getNets] {
    dict set signatures [$net getName] [wiring $net]
  }
  set differing {}
  set compared 0
  foreach net [$after getNets] {
    set name [$net getName]
    if {![dict exists $signatures $name]} {
      lappend differing $name
      continue
    }
    incr compared
    if {[dict get $signatures $name] ne [wiring $net]} {
      lappend differing $name
    }
    dict unset signatures $name
  }

  # Nets of the first database that the second one lacks
  lappend differing {*}[dict keys $signatures]
} message]} {
  fail "cannot read the wiring: $message"
}

set clocks [dict merge [clock_nets $before] [clock_nets $after]]
set outside {}
set clock_differing {}
foreach name $differing {
  set marks {}
  if {[dict exists $allowed $name]} {
    lappend marks allowed
  } else {
    lappend marks "not allowed"
    lappend outside $name
  }
  if {[dict exists $clocks $name]} {
    lappend marks clock
    lappend clock_differing $name
  }
  puts "compare: differs $name ([join $marks {, }])"
}
# A rerouted net can come back on exactly its old wires
set unchanged {}
foreach name [dict keys $allowed] {
  if {$name ni $differing} {
    lappend unchanged $name
  }
}
if {[llength $unchanged] > 0} {
  puts "compare: allowed but unchanged [join $unchanged { }]"
}
puts "compare: $compared nets in both databases, [llength $differing] differ, [llength $outside] of them outside the allowed list of [dict size $allowed] ([llength $unchanged] allowed nets unchanged), in [expr {[clock seconds] - $start}] s"
puts "compare: [llength $clock_differing] of [dict size $clocks] clock nets differ[expr {[llength $clock_differing] > 0 ? ": [join $clock_differing { }]" : ""}]"
if {[llength $outside] > 0} {
  fail "[llength $outside] nets outside the allowed list differ: [join [lrange $outside 0 19] { }][expr {[llength $outside] > 20 ? " ..." : ""}]"
}
puts "compare: PASS every net outside the allowed list has identical wiring"
