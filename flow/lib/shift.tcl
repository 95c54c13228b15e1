source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/spares.tcl
source scripts/scan_trace.tcl
read_db $build/4_cts.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl
set reports $build/reports
file mkdir $reports

# SPARE CELLS
# The spare flops are kept from here on, now that the tree is built
keep_spares 1

# CELLS BARRED FROM REPAIR
set barred {}
foreach cell [get_lib_cells $dont_use] {
  set free [string match HB*xp67_* [get_name $cell]]
  foreach pattern $dont_use_except {
    if {[string match $pattern [get_name $cell]]} {
      set free 1
    }
  }
  if {!$free} {
    lappend barred $cell
  }
}
set_dont_use $barred
unset_dont_use [get_lib_cells HB*xp67_*]
unset_dont_use [get_lib_cells $dont_use_except]

# CONSTRAINTS
# The flow's shift constraints hold the group mux selects and leave scan_en
# free, so the registers behind clock gates and the backward crossings between
# groups are timed with the staggered clocks
# The port budgets' reference register is chosen when the constraints are
# read, so the parasitics come first, and again after for the ports' loads.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc shift_slacks {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %s, hold WNS %s TNS %s ps" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}
shift_slacks "shift: before repair"
report_checks -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end > $reports/4_shift_hold_before.rpt

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, and is buffered only here,
# where no case analysis holds it. The functional stages hold it constant and
# never repair it again, and in run 9 its routed wires took 43 SE pins to
# 427 ps against Liberty's 320 ps at SS, so the tree keeps a margin.
proc shift_cell_fanout {} {
  global scan_shift_cell
  set output [[[ord::get_db_block] findInst $scan_shift_cell] findITerm Y]
  return [expr {[llength [[$output getNet] getITerms]] - 1}]
}
# The clock mux selects on scan_en's port net are kept cells, which repair
# cannot buffer past, so the net's other loads get a buffer of their own
set port_buffer [[lindex [[$block findNet $scan_enable_port] getITerms] 0] getInst]
set port_net [[$port_buffer findITerm Y] getNet]
set free_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
    lappend free_loads [sta::find_pin [$iterm getName /]]
  }
}
lassign [$port_buffer getLocation] buffer_x buffer_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $free_loads -buffer_name scan_en_split \
  -net_name scan_en_split_net -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]]
detailed_placement
puts "shift: [llength $free_loads] loads of $scan_enable_port moved behind their own buffer, away from the kept clock mux selects"

set shift_pins [shift_cell_fanout]
set clock_cells [keep_clock_network]
repair_design -slew_margin 30 -cap_margin 10
detailed_placement
estimate_parasitics -placement
puts "shift: $scan_shift_net's driver $scan_shift_cell drove $shift_pins pins before repair, [shift_cell_fanout] after"

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# SCAN ENABLE SPARES
# The scan_en tree is complete only after hold repair, which also buffers it
estimate_parasitics -placement
place_scan_enable_spares
release_cells $clock_cells
detailed_placement
check_placement -verbose

# FINAL CHECKS
global_connect
check_supplies
estimate_parasitics -placement
report_checks -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $reports/4_shift_hold.rpt
report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $reports/4_shift_setup.rpt
shift_slacks "shift: after repair"

write_db $build/4_shift.odb
