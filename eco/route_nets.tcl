# Usage: BLOCK_DIR=flow/txsec ECO_DEF=<edited def> ECO_NETS=<net list> ECO_DIR=<scratch folder> [ECO_END_ITERATION=<last router pass>] openroad -no_init -exit eco/route_nets.tcl
source $::env(BLOCK_DIR)/setup.tcl
source [file join [file dirname [info script]] wire_shapes.tcl]

proc fail {message} {
  puts "route_nets: FAIL $message"
  exit 1
}

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# DESIGN
# The routed database is read from DEF with the LEFs. Routing in a session
# that read the database itself crashes the detailed router.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CHANGED NETS
set handle [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $::env(ECO_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "$name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    fail "$name still has wiring, which the edit must remove"
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    fail "$name has fewer than two pins"
  }
  dict set changed $name $net
}
close $handle
if {[dict size $changed] == 0} {
  fail "no nets in $::env(ECO_NETS)"
}

# FIXED WIRING
# Every other net becomes special, its wire shapes turned into special boxes,
# so that both routers leave it alone. The boxes take a shape type other than
# NONE, because the detailed router extends the ends of a NONE box by half its
# width. A box odd in both sizes has no centre line for the router, so it
# stops the run.
set start [clock seconds]
set fixed 0
set boxes 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        lassign $shape - layer x1 y1 x2 y2
        if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
          fail "[$net getName] has a shape of odd width and height on [$layer getName] at ($x1 $y1)"
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open [$net getName]
  }
  $net setSpecial
  incr fixed
}
puts "route_nets: $fixed nets fixed as special wiring with $boxes boxes in [expr {[clock seconds] - $start}] s"
if {[llength $open] > 0} {
  fail "[llength $open] nets have pins and no wiring but are not in $::env(ECO_NETS): [join [lrange $open 0 9] { }]"
}

# GLOBAL ROUTE
# The router's result depends on its thread count, which is pinned to 4 for
# the change
set_thread_count 4
set_routing_layers -signal $signal_layers -clock $clock_layers

# Layer adjustments of the route stage
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_signal_layer 0.15
set start [clock seconds]
global_route -guide_file $eco_dir/route.guide -congestion_report_file $eco_dir/global_congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $start}]

# DETAILED ROUTE
# The router's log is kept for its last count of violations, which must
# agree with its report
set start [clock seconds]
file delete $eco_dir/route_drc.rpt
set options {}
if {[info exists ::env(ECO_END_ITERATION)]} {
  lappend options -droute_end_iter $::env(ECO_END_ITERATION)
}
utl::teeStringBegin
detailed_route -output_drc $eco_dir/route_drc.rpt -output_maze $eco_dir/route_maze.log -verbose 1 {*}$options
set router_log [utl::teeStringEnd]
set detailed_seconds [expr {[clock seconds] - $start}]

# CHECKS
set counts [regexp -all -inline -line {Number of violations = (\d+)\.} $router_log]
if {[llength $counts] == 0 || ![file exists $eco_dir/route_drc.rpt]} {
  fail "the detailed router left no violation count or no DRC report"
}
set handle [open $eco_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers != [lindex $counts end]} {
  fail "$markers violations in route_drc.rpt, [lindex $counts end] in the router's log"
}
set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "route_nets: [dict size $changed] nets, global route $global_seconds s, detailed route $detailed_seconds s, $markers router violations"
if {$markers != 0 || [llength $unrouted] > 0} {
  fail "$markers router violations, [llength $unrouted] nets without wiring [join $unrouted { }]"
}

# ROUTED WIRES
# The changed nets' pins and wires are written opcode by opcode, one Tcl list
# a line, for splice_wires.tcl to encode again in the edited database
set handle [open $eco_dir/eco_wires.txt w]
dict for {name net} $changed {
  puts $handle [list net $name]
  puts $handle [list pins {*}[pin_names $net]]
  if {[catch {wire_operations [$net getWire]} operations]} {
    fail "$name: $operations"
  }
  foreach operation $operations {
    puts $handle $operation
  }
  puts $handle [list end]
}
close $handle
puts "route_nets: wires of [dict size $changed] nets written to $eco_dir/eco_wires.txt"
