source $::env(FLOW_DIR)/load.tcl
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
read_verilog $build/1_synth.v
link_design $design

# SCAN FLOP SWAP
# DFFHQN and SDFH store the same polarity at QN, so the swap keeps the function
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_shift_net]
if {$scan_enable eq "NULL"} {
  error "scan: no net $scan_shift_net"
}
set shift_driver [[$block findInst $scan_shift_cell] findITerm Y]
if {[$shift_driver getNet] ne $scan_enable} {
  error "scan: $scan_shift_net is not driven by $scan_shift_cell"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(DFFL|DFFH|DFFASR|ASYNC)} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
    error "scan: $name is a $master, which has no scan twin"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $kept] != $scan_excluded_count} {
  error "scan: expected $scan_excluded_count flops outside the chains, found [llength $kept]: $kept"
}
puts "scan: $swapped flops swapped to SDFH, kept as plain flops: $kept"

write_db $build/1_scan.odb
