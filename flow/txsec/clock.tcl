# GROUP ROOTS
# Each shift group's tree hangs below the output of its clock mux
set group_muxes {u_clk_mux0.u_mux u_clk_mux1.u_mux u_clk_mux2.u_mux u_clk_mux3.u_mux}
# The RTL's AO22x1 (RVT) is taken to this cell before the tree is built
set group_mux_cell AO22x2_ASAP7_75t_SL

# TREE CELLS
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L

# Leaf clusters stay small, since the keystream buffer's gated entries spread
# over the die and a wide leaf breaks 60 ps of clock slew
set cts_cluster_size 12
set cts_cluster_diameter 30
set leaf_distance_um 10

# A leaf net whose registers span more than this (half perimeter) is split,
# each part behind a clock buffer of its own
set leaf_span_um 50
set leaf_split_buffer BUFx4_ASAP7_75t_L
# A load of an upper tree net more than this from its driver gets repeaters
# (run 25: the two longest such nets, 100 and 109 um, broke 150 ps of slew at
# SS; the next, 88.5 um, read under 123 ps)
set tree_reach_um 90
set gate_cell ICGx2_ASAP7_75t_R
set balance_buffer BUFx4_ASAP7_75t_L
# Cells that a group balance step may take, slowest first; the step keeps the
# one that leaves its group nearest the latest group at TT
set balance_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above, so the estimate follows M5
set_wire_rc -clock -layer M5

# GROUP BALANCE
# A group whose mean register arrival is this far ahead of the latest group at
# TT gets delay buffers between its mux and its tree
set group_balance_ps 6

# PORT REGISTERS
# Port budgets count from the mean register arrival, so registers on port
# paths stay within this share of the period of it at every corner. Late ones
# get a clock buffer of their own, hung this far ahead of the mean at FF.
set port_register_window_pct 5.0
# Run 11's routed clock put 19 port registers beyond the window at SS, up to
# 19 ps later than the tree stage's estimate (u_lockup3_0 from +43.2 to
# +62.7 ps), so registers are hung again from this share of the window on.
set port_rehang_share 0.85
set port_hang_passes 2
set port_clock_buffer BUFx4_ASAP7_75t_L
set port_clock_delay_ps 12
set port_tolerance_ps 6

# The reset synchroniser's first flop is no port register. Hung late in run 9,
# it broke hold into the second flop, a kept cell that hold repair cannot
# buffer (RSZ-3009).
set asynchronous_inputs {rst_n}

# MACRO CLOCKS
# Macro clock pins are left off the tree and hung on it afterwards, at a point
# this far ahead of their group's mean register arrival at FF. That takes most
# of the macros' 50 ps hold off the hold repair.
set macro_clock_pins {clk rclk wclk}
set macro_buffer BUFx8_ASAP7_75t_L
set macro_cluster_um 40
set macro_delay_limit 10
set macro_advance_ps 40
set macro_tolerance_ps 8
set macro_limit_ps 15

# REPAIR MARGINS
# Run 8's sign-off extraction read setup 14 ps and hold 15 ps worse than the
# flow's estimates, on a repair that had stopped at margins of 0 and 10 ps
set setup_margin_ps 20
set hold_margin_ps 15

# Delay cells for the hold checks that the repair leaves, longest first, each
# used where the setup slack at the pin exceeds its room: its delay at SS at a
# light load (about 55, 44 and 31 ps in the kit's tables) and some 25 ps
# that routing may take. Run 13's m_axis_tready select pins kept 70 to 79 ps
# of setup slack and missed hold at FF by up to 11 ps, which HB3xp67 (about
# 23 ps at FF) covers.
set hold_cell HB4xp67_ASAP7_75t_L
set hold_cells {
  {HB4xp67_ASAP7_75t_L 100}
  {HB3xp67_ASAP7_75t_L 70}
  {HB2xp67_ASAP7_75t_L 55}
}

# Hold checks that the route stage's repair leaves under this slack get delay
# cells where setup has room. Run 13's routed hold at FF read up to 12 ps
# better than the global routes' estimate on the m_axis_tready paths, and run
# 14's ECO still had endpoints under 7 ps at FF that no threshold swap could
# mend.
set route_leftover_margin_ps 9

# A lockup latch is open for the second half of the cycle and lends that time
# to the chain's first flop, so its D pin takes delay cells down to this slack
set lockup_setup_room_ps 20

# CLOCK PORT
set clk_port_buffer BUFx12_ASAP7_75t_SL

# GROUP TRUNKS
# Each group mux drives a strong buffer beside it, and a repeater every
# trunk_step_um on the way to its root. SLVT, as the port buffer: run 15's
# trunks of two buffers took 56 and 60 ps at SS, and the kit's SLVT BUFx12 is
# about a sixth faster at the same load; a group holds at most three.
set trunk_buffer BUFx12_ASAP7_75t_SL
set trunk_step_um 60
