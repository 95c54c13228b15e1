# PLATFORM
set design txsec
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, first one for flops, ties and clock buffers
set vt_flavours {LVT RVT SLVT}
set vt_tags {L R SL}

# CORNERS
# Name, library corner, parasitic corner
set corners {ss ff tt}
set corner_lib(ss) SS
set corner_lib(ff) FF
set corner_lib(tt) TT
set corner_rc(ss) max
set corner_rc(ff) min
set corner_rc(tt) nom

foreach corner $corners {
  set lib_files($corner) {}
  foreach vt $vt_flavours {
    set tag $corner_lib($corner)
    lappend lib_files($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# MACROS
# Typical-only views, used at every corner
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# SYNTHESIS
# DFFHQx4 has no scan twin, so it is barred and the flops map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The small-drive pattern also bars the two-input XOR and XNOR of 0.486 um,
# leaving the 0.594 um XNOR2x2 as the smallest: 7,500 of them were 1,203 um2
# of run 14's 7,778 um2 of cells
set dont_use_except {XNOR2xp5_ASAP7_75t_* XOR2xp5_ASAP7_75t_*}
set synth_corner ss
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set clock_period_ps 888.9

# ABC maps logic against the part of the cycle that it really gets: the period
# less 27 ps of uncertainty, about 90 ps of flop clock-to-output and setup, and
# about 40 ps for the buffers and wire that placement adds. Mapped against the
# whole period, it builds long increments as chains of OR5 gates.
set logic_target_ps [expr {$clock_period_ps - 27 - 90 - 40}]

# SCAN
# Every scan flop and register clock gate takes its SE from the secure entry's
# OR of scan_en and its clear, so the chains also shift while the clear runs.
# The reset synchroniser and the secure entry's own flops stay off the chains,
# since a shift must not set them.
set scan_enable_port scan_en
set scan_shift_cell u_secure.u_shift
set scan_shift_net scan_shift
set scan_out_gate {g_scan_out[%d].u_gate.u_and}
set scan_out_enable_cell u_secure.u_out
set scan_excluded {u_reset.*u_flop u_secure.*u_flop}
set scan_excluded_count 16
set scan_chains 24

# Kit cells behind the wrappers, kept as instantiated
set kept_cells {u_clk_mux*.u_* u_scan_delay.* u_reset.*u_flop}

# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set outline_ratio 1.4 ;# width to height
set target_utilisation 0.46
# The outline is fixed at RTL freeze from the routed design of run 12:
# 15,374 um2 of standard cells, taps and macros at 46%
set frozen_area 15374.0
set macro_edge_keepout 14.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_only_layers {M8 M9}

# PLACEMENT
set place_density 0.60

# SPARE CELLS
# Every standard cell has a free spare of each kind within spare_distance_um.
# Clusters are planned on the global placement. The margin is left for the
# moves of legalisation and repair and for the cells that the tree and hold
# repair add later.
set spare_prefix spare_
set spare_distance_um 25.0
set spare_margin_um 6.0
# Once the route stage's repair is done, a cell farther than the bound less
# this margin from every general cluster's centre gets a new cluster: the
# margin is the reach of a cluster's own cells from its centre
set spare_top_up_margin_um 4.0
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 32

# Kind, master and count in each general cluster
set spare_cluster_cells {
  inv1 INVx1_ASAP7_75t_L 1
  inv4 INVx4_ASAP7_75t_L 1
  buf2 BUFx2_ASAP7_75t_L 1
  buf4 BUFx4_ASAP7_75t_L 1
  delay HB1xp67_ASAP7_75t_L 1
  nand2 NAND2xp5_ASAP7_75t_L 2
  nor2 NOR2xp33_ASAP7_75t_L 2
  ao21 AO21x1_ASAP7_75t_L 1
  oa21 OA21x2_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 1
  xor2 XOR2xp5_ASAP7_75t_L 1
  select AO22x1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}

# Beside each macro clock gate, in SLVT for the gate's enable path
set spare_gate_cells {
  tielo TIELOx1_ASAP7_75t_L 1
  inv1 INVx1_ASAP7_75t_SL 1
  and2 AND2x2_ASAP7_75t_SL 1
  nor2 NOR2xp33_ASAP7_75t_SL 1
  buf2 BUFx2_ASAP7_75t_SL 1
  delay HB1xp67_ASAP7_75t_SL 1
}

# On the scan_en nets of highest slew after the shift stage's repair
set spare_scan_enable_cells {
  buf4 BUFx4_ASAP7_75t_SL 1
}
set spare_scan_enable_nets 12
