source $::env(BLOCK_DIR)/setup.tcl
source scripts/scan_trace.tcl
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build/3_stitch.odb"}]
set output $build/${design}_scan_chains.txt
read_db $database
set block [ord::get_db_block]

# TRACE
set chains [scan_chains $block $scan_chains]
set group_flops [dict create 0 0 1 0 2 0 3 0]
set total 0
set failed 0
foreach chain $chains {
  lassign $chain index status head latch flops
  if {$status ne "ok"} {
    puts "scan_chains: chain $index $status"
    incr failed
    continue
  }
  set groups [lsort -unique [lmap inst $flops {clock_group [[$inst findITerm CLK] getNet]}]]
  if {[llength $groups] != 1 || [lindex $groups 0] < 0} {
    puts "scan_chains: chain $index spans clocks of groups $groups"
    incr failed
    continue
  }
  dict set chain_group $index [lindex $groups 0]
  dict incr group_flops [lindex $groups 0] [llength $flops]
  incr total [llength $flops]
}
if {$failed > 0} {
  error "scan_chains: $failed chains cannot be described"
}
set unchained {}
foreach inst [$block getInsts] {
  if {[scan_cell_kind $inst] eq "flop"} {
    lappend unchained [string map {\\ {}} [$inst getName]]
  }
}

# DESCRIPTION
set file [open $output w]
puts $file "# $design scan chains, written by 'make handoff-scan' (openroad -no_init -exit scripts/scan_chains.tcl) from $database"
puts $file ""
puts $file "design $design"
puts $file "chains [llength $chains]"
puts $file "scan_flops $total"
puts $file "unchained_flops [lsort $unchained]"
puts $file ""
puts $file "# MODES"
puts $file "# mode     scan_mode  scan_en  clock at the flops"
puts $file "mode func      0 0 clk"
puts $file "mode shift     1 1 scan_clk, staggered by group"
puts $file "mode capture   1 0 clk"
puts $file ""
puts $file "# TEST ENTRY AND EXIT"
puts $file "# Every pattern set begins with the entry and ends with the exit, and each"
puts $file "# step lasts at least the time given. The clear runs in entry step 2, with"
puts $file "# scan_in held at 0 and scan_out at 0; the first shift or capture follows it."
puts $file "# A dash is a pin that the step leaves as it is."
puts $file "# step  sequence  order  scan_mode  scan_en  rst_n  clk  scan_clk  at_least"
puts $file "step entry 1 rise 0 - stopped stopped 5 ns"
puts $file "step entry 2 1    0 - running stopped 2056 clk_cycles"
puts $file "step exit  1 0    0 0 running stopped 16 clk_cycles"
puts $file ""
puts $file "# SHIFT GROUPS"
puts $file "# Group g takes scan_clk after g steps of the delay line u_scan_delay. The"
puts $file "# stagger between groups is measured on the routed design and is not part of"
puts $file "# this database."
puts $file "# group  scan_flops  share  clock_mux  delay_steps"
foreach group {0 1 2 3} {
  set count [dict get $group_flops $group]
  puts $file [format "group %d %5d %5.1f%% u_clk_mux%d %d" $group $count [expr {100.0 * $count / $total}] $group $group]
}
puts $file ""
puts $file "# CHAINS"
puts $file "# Every chain shifts on the rising edge of scan_clk. The lockup latch, where"
puts $file "# present, is open while group 0's clock is low. SDFH flops have only QN, so"
puts $file "# each flop inverts: inversions counts them with any inverters on the path,"
puts $file "# and scan_out shows the bit driven on scan_in inverted when it is odd."
puts $file "# chain  scan_in  scan_out  group  length  inversions  lockup"
foreach chain $chains {
  lassign $chain index status head latch flops polarity inversions
  puts $file [format "chain %2d %-11s %-12s group %d length %4d inversions %4d lockup %s" \
    $index $head "scan_out\[$index\]" [dict get $chain_group $index] [llength $flops] $inversions \
    [expr {$latch eq "" ? "none" : $latch}]]
}
puts $file ""
puts $file "# FLOPS IN SHIFT ORDER"
puts $file "# Position 0 is the head, next to scan_in. inverted 1 means the flop samples"
puts $file "# the complement of the bit driven on scan_in, and its QN shows the bit itself."
puts $file "# flop  chain  position  inverted  instance"
foreach chain $chains {
  lassign $chain index status head latch flops polarity
  set position 0
  foreach inst $flops inverted $polarity {
    puts $file [format "flop %2d %4d %d %s" $index $position [expr {$inverted % 2}] [string map {\\ {}} [$inst getName]]]
    incr position
  }
}
close $file
puts "scan_chains: [llength $chains] chains, $total scan flops, written to $output"
