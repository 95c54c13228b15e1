set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]

proc macro_size {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no macro $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ROUND-KEY BANKS
# Unit 0 sits between banks 1 and 3, unit 1 between banks 0 and 2, all pins on
# the west edge in R0, so MY turns a bank's pins east. Banks 3 and 0 stand back
# to back. Neither orientation flips a bank vertically, which keeps rd_out low.
lassign [macro_size u_aes.u_bank0.u_ram] bank_width bank_height
set unit_width 26.0
set ring_width [expr {4 * $bank_width + 2 * $unit_width}]
set ring_west [expr {$core_west + 0.46 * $core_width - $ring_width / 2}]
set bank_south [expr {$core_north - $bank_height}]
set x $ring_west
foreach {bank orientation gap} [list 1 MY $unit_width 3 R0 0 0 MY $unit_width 2 R0 0] {
  place_macro -macro_name u_aes.u_bank$bank.u_ram -location [list $x $bank_south] -orientation $orientation
  set x [expr {$x + $bank_width + $gap}]
}

# INGRESS FIFO
# Even above odd, flush with the north-west corner, pins facing the ingress logic
lassign [macro_size u_in_fifo.u_ram_even.u_rf] fifo_width fifo_height
place_macro -macro_name u_in_fifo.u_ram_even.u_rf -location [list $core_west [expr {$core_north - $fifo_height}]] -orientation MY
place_macro -macro_name u_in_fifo.u_ram_odd.u_rf -location [list $core_west [expr {$core_north - 2 * $fifo_height}]] -orientation MY

# PN STORE
# Flush with the south edge and away from the west edge, so s_axis keeps the
# west edge below the FIFO
lassign [macro_size u_pn.u_store.u_rf] store_width store_height
set store_west [expr {$core_west + $macro_edge_keepout}]
place_macro -macro_name u_pn.u_store.u_rf -location [list $store_west $core_south] -orientation MY

# EGRESS BUFFERS
# Two columns of two, back to back; the east column is mirrored to face the
# output stage in the strip along the east edge
set egress_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_egress.* [$inst getName]]} {
    lappend egress_macros [$inst getName]
  }
}
set egress_macros [lsort -dictionary $egress_macros]
if {[llength $egress_macros] != 4} {
  error "floorplan: expected four egress macros, found: $egress_macros"
}
lassign [macro_size [lindex $egress_macros 0]] egress_width egress_height
set east_column [expr {$core_east - $macro_edge_keepout - $egress_width}]
set west_column [expr {$east_column - $egress_width}]
set egress_south [expr {$core_south + ($core_height - 2 * $egress_height) / 2}]
foreach name $egress_macros {column row} {west 1 west 0 east 1 east 0} {
  set x [expr {$column eq "west" ? $west_column : $east_column}]
  set orientation [expr {$column eq "west" ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x [expr {$egress_south + $row * $egress_height}]] -orientation $orientation
}

# SOFT BLOCKAGES
# Cells in a channel narrower than the keep-out crowd its mouths for routing,
# so placement is kept out of every such channel between two macros
set channel_limit $macro_edge_keepout
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {([$b xMin] - [$a xMax]) / double($dbu)}]
    set gap_y [expr {([$b yMin] - [$a yMax]) / double($dbu)}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$gap_x > 0 && $gap_x < $channel_limit && $overlap_y > 0} {
      set blockage [odb::dbBlockage_create $block [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      $blockage setSoft
      puts "floorplan: soft blockage between [$first getName] and [$second getName]"
    }
    if {$gap_y > 0 && $gap_y < $channel_limit && $overlap_x > 0} {
      set blockage [odb::dbBlockage_create $block [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      $blockage setSoft
      puts "floorplan: soft blockage between [$first getName] and [$second getName]"
    }
  }
}

# CLOCK AND RESET CELLS
# The clock muxes, the scan_clk delay line and the reset synchroniser are fixed
# at the middle of the south edge, next to their pins, before placement
set fixed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clk_mux* $name] || [string match u_scan_delay.* $name] || [string match u_reset.*u_flop $name]} {
    lappend fixed_cells $inst
  }
}
if {[llength $fixed_cells] == 0} {
  error "floorplan: no clock mux, delay line or synchroniser cell found"
}
set cluster_width 16.0
set cluster_west [expr {$core_west + $core_width / 2 - $cluster_width / 2}]
set fixed_box [list $cluster_west $core_south [expr {$cluster_west + $cluster_width}] [expr {$core_south + 12 * $row_height}]]

# PINS
# Ingress on the west edge below the FIFO, egress on the east edge beside the
# egress buffers, clock, reset and test on the south edge with the clock and
# reset pins in the middle
set ingress_pins [get_ports s_axis_*]
set egress_pins [get_ports m_axis_*]
set clock_pins [get_ports {clk rst_n scan_clk scan_mode scan_en}]
set test_pins [get_ports {scan_in* scan_out*}]
foreach {group pins} [list ingress $ingress_pins egress $egress_pins clock $clock_pins test $test_pins] {
  if {[llength $pins] == 0} {
    error "floorplan: no $group pins"
  }
}
set ingress_north [expr {$core_north - 2 * $fifo_height - 2.0}]
set_io_pin_constraint -pin_names $ingress_pins -region left:[expr {$core_south + 4.0}]-$ingress_north
set_io_pin_constraint -pin_names $egress_pins -region right:[expr {$egress_south - 10.0}]-[expr {$egress_south + 2 * $egress_height + 10.0}]
set_io_pin_constraint -pin_names $clock_pins -region bottom:[expr {$cluster_west - 2.0}]-[expr {$cluster_west + $cluster_width + 2.0}]
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$store_west + $store_width + 4.0}]-[expr {$core_east - 20.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
