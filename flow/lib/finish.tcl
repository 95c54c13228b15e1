source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/5_eco.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set reports $build/reports
file mkdir $reports

# FILL
# Plain fillers only: decap cells placed after routing can land their metal
# next to signal wires and break spacing. Each threshold flavour brings its
# own, since a gap is filled to match the implant of its neighbours.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

source $::env(FLOW_DIR)/final_views.tcl
