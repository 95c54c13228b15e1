source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/6_2_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set reports $build/reports
file mkdir $reports

# The fill and every cell stay as released, so the views are written as they
# stand
source $::env(FLOW_DIR)/final_views.tcl
