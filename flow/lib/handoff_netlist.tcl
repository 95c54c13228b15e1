source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/6_final.odb

# LOGIC NETLIST
# Fillers and taps have no signal pins and no Liberty view, so they are left
# out here and kept in the power netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signals]} { lappend physical_only [$master getName] }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} { incr removed }
}
set output $::env(HANDOFF_DIR)/$design.v
write_verilog -remove_cells $physical_only $output
puts "handoff: netlist without $removed fillers and taps, [file size $output] bytes"
