# CLOCKS
# Each group clock is scan_clk delayed by its tap of the delay line and passed
# by the group's clock mux
# The test controller keeps scan_clk high for at least 2.4 ns, and the lockup
# latches open on its falling edge, so the narrowest high phase is timed
set period 5000.0
create_clock -name scan_clk -period $period -waveform {0 2400} [get_ports scan_clk]
foreach group {0 1 2 3} {
  create_generated_clock -name shift_clk$group -source [get_ports scan_clk] -divide_by 1 \
    [get_pins u_clk_mux$group.u_mux/Y]
}

# clk keeps running during shift, although no group mux passes it then
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The group mux selects are held in place of scan_en. OpenSTA passes no clock
# edge through a clock gate whose SE is held at 1, so scan_en stays free and
# the registers behind the gates keep their shift hold checks for repair.
set_case_analysis 1 [get_pins u_clk_mux*.u_select/Y]
set_case_analysis 1 [get_ports scan_mode]

# The secure entry's done flag stays free here, unlike in the sign-off
# constraints, so that the shift stage's repair buffers the clear's nets,
# which every other mode holds constant.

# The SoC holds the functional inputs still while the chains shift
set held_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set_case_analysis 0 $held_inputs

# SCAN FLOP DATA PINS
# Shift holds scan_en at 1, so every scan flop loads SI and its D pin captures
# nothing. The kit's scan flop also has a hold check on D with no condition,
# which would time each functional crossing between the staggered groups as a
# whole step of hold, so that check is cut here.
set scan_data_pins {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  lappend scan_data_pins [get_pins [get_full_name $cell]/D]
}
set_false_path -hold -to $scan_data_pins

# CLOCK GATE ENABLES
# A register clock gate's SE is on scan_en, which holds the gate open through
# shift, so its ENA pin is not sampled then and keeps no hold check. A macro
# clock gate's SE is tied low and its ENA is ANDed with inverted scan_en, so
# ENA is held at 0 through shift. The sign-off shift constraints make the
# same cut.
set gate_enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  lappend gate_enables [get_pins [get_full_name $cell]/ENA]
}
set_false_path -hold -to $gate_enables

# MACRO INPUTS
# No macro is in a chain, and no macro is clocked in shift, since its clock
# gates are held closed while scan_en is high. The macros' inputs follow the
# chains' contents then, but nothing samples them.
# Their inputs therefore keep no hold check in shift, where a group launches
# into a macro of a later group a whole step before its edge.
set macro_inputs {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins [get_full_name $cell]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend macro_inputs $pin
    }
  }
}
set_false_path -hold -to $macro_inputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set budget [expr {0.40 * $period}]

# TEST PORTS
# One test controller drives every chain on the edge of group 0
set controller [at_mean_arrival shift_clk0]
set test_inputs [get_ports {scan_mode scan_in[*]}]
set_input_delay {*}$controller -max $budget $test_inputs
set_input_delay {*}$controller -min 0 $test_inputs

# The test controller changes scan_en only while both clocks are stopped, so it
# is timed as settled at the budget, early and late. With an early arrival of 0,
# hold repair would delay the whole scan_en tree by the stagger of group 3.
set_input_delay {*}$controller $budget [get_ports scan_en]
set_output_delay {*}$controller -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$controller -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Each is timed against the clock of the group that holds its logic
set ingress [at_mean_arrival shift_clk3]
set_input_delay {*}$ingress -max $budget [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$ingress -min 0 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$ingress -max $budget [get_ports s_axis_tready]
set_output_delay {*}$ingress -min 0 [get_ports s_axis_tready]
set egress [at_mean_arrival shift_clk0]
set_input_delay {*}$egress -max $budget [get_ports m_axis_tready]
set_input_delay {*}$egress -min 0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$egress -max $budget $egress_outputs
set_output_delay {*}$egress -min 0 $egress_outputs

# RESET
# rst_n is asynchronous and enters a two-flop synchroniser on group 3's clock.
# Its arrival counts from that group's edge only so that the port is timed at
# all, and the reference register's latency then counts in the path, which in
# shift includes three steps of the delay line. The bound is therefore the
# shift period, since scan_mode holds the internal reset inactive in shift.
set_input_delay {*}$ingress 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
