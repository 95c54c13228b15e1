source $::env(FLOW_DIR)/load.tcl
read_db $build/5_route.odb

# EXTRACTION OF THE ROUTED DESIGN
# Extraction rewrites the wires of the database it runs in and drops the
# router's patches; a router run in the same session then found thousands of
# untouched nets open. So this session only writes the SPEF, for the ECO
# stage, and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
puts "extract: [file size $build/5_route.spef] bytes of SPEF"
