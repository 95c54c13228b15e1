source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/5_eco.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set reports $build/reports
file mkdir $reports

# ROUTER VIOLATIONS
# The router can end with a violation that its own rounds did not mend: run
# 25 kept one M2 spacing violation through its last twelve rounds, between a
# repair buffer's output wire and the edge of round-key bank 3. Each net that
# the route stage's report names is ripped up and routed again on the routed
# design, and the stage stops if the router still reports a violation.
set route_report $reports/5_route_drc.rpt
set violating {}
if {[file exists $route_report]} {
  set handle [open $route_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni $violating} {
          lappend violating $name
        }
      }
    }
  }
  close $handle
}
if {[llength $violating] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.40
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-$top_signal_layer 0.15
  global_route -start_incremental
  foreach name $violating {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "finish: the route report names $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count 8
  detailed_route -output_drc $reports/6_reroute_drc.rpt -verbose 1
  set markers 0
  if {[file exists $reports/6_reroute_drc.rpt]} {
    set handle [open $reports/6_reroute_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  puts "finish: [llength $violating] nets of the route report routed again ([join $violating {, }]), $markers router violations left"
  if {$markers > 0} {
    error "finish: $markers router violations left after routing [join $violating {, }] again"
  }
} else {
  puts "finish: the route report names no violating net"
}

# FILL
# Plain fillers only: decap cells placed after routing can land their metal
# next to signal wires and break spacing. Each threshold flavour brings its
# own, since a gap is filled to match the implant of its neighbours.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

source $::env(FLOW_DIR)/final_views.tcl
