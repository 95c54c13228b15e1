# FINAL DATABASE
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
report_design_area

# GDS
# The KLayout technology is written next to the DEF, because its LEF paths
# count from the DEF's folder. The macros have LEF views only, so their cells
# stay empty in the GDS.
set objects $build/objects
file mkdir $objects
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $objects/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build >@ stdout 2>@ stderr
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$objects/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: [file size $build/6_final.gds] bytes of GDS"

# TIMING ON EXTRACTED PARASITICS
# The kit has one set of extraction rules, so each corner reads the same SPEF.
# The database and DEF are written first, since extraction drops the router's
# patches. The port budgets' reference register is chosen when the SDC is
# read, so the SPEF comes first, and again after the SDC for its loads. In
# that order run 8's final design read -14.7 ps of setup and -4.7 ps of hold
# at SS, where sign-off read -14.4 and -5.2; read the other way round, -30.9
# and +7.8.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/6_final_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/6_final_hold.rpt
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "finish: %s setup WNS %s TNS %s, hold WNS %s TNS %s ps" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1] [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
}

# PICTURE
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png
