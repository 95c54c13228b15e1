source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# GRID
source $::env(BLOCK_DIR)/pdn.tcl
pdngen
global_connect

# SUPPLY CHECKS
check_supplies
source $platform_dir/setRC.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}

write_db $build/2_pdn.odb
