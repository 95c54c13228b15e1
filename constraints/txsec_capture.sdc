# CLOCKS
set period 888.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Capture holds scan_mode high and scan_en low, so every group mux passes clk
# and the internal reset stays inactive
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The test protocol finishes the secure entry's clear before the first shift
# or capture, so its done flag is held at 1. The clear's own paths are timed
# by the clear timing check.
set_case_analysis 1 [get_pins u_secure.u_done.u_flop/QN]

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
set outside [at_mean_arrival clk]

# INGRESS (queue manager)
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# EGRESS (framer)
set egress_budget [expr {0.65 * $period}]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_input_delay {*}$outside -max $egress_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs


# SCAN FLOP SCAN INPUTS
# scan_en is held at 0, so every scan flop loads D and its SI pin captures
# nothing. The kit's scan flop also has a setup check on SI with no condition,
# which would time the lockup latches' half-cycle paths into the chains of
# groups 1 to 3 through the delay cells that shift hold needs, so setup to SI
# is cut here. Hold to SI keeps its check.
set scan_serial_pins {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  lappend scan_serial_pins [get_pins [get_full_name $cell]/SI]
}
set_false_path -setup -to $scan_serial_pins

# TEST PORTS
# Timed at 40% of the clk period
set test_budget [expr {0.40 * $period}]
set test_inputs [get_ports {scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to clk and enters a two-flop synchroniser. Its arrival
# counts from the clock edge only so that the port is timed at all; the bound
# replaces the cycle, and hold has no meaning on an asynchronous input.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
