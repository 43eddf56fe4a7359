# saone_amo fill and final views

source $::env(REPO_DIR)/flow/saone_amo/backend.tcl
set ::clock_tree_built 1
set corners {slow typical fast}
load_corners $::env(TOP_BUILD)/5_3_eco.odb $corners
set block [ord::get_db_block]

# Fill every free site of the rows
# Plain fillers of both flavours only, because decaps dropped in after routing can break spacing to the wires.
filler_placement $::env(TOP_FILL_CELLS)
check_placement
global_connect

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
write_verilog -remove_cells [lmap master $::env(TOP_FILL_CELLS) {set master}] $::env(TOP_BUILD)/6_final.v
puts "final: wrote 6_final.odb, 6_final.def and 6_final.v"

# Extract the wires for the reports
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/6_final.spef
}

# Report the finished top
report_design_area
set report $::env(TOP_BUILD)/reports/6_final_timing.rpt
file delete $report
foreach corner $corners {
  set scene [sta::find_scene $corner]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  puts [format "saone_amo: final func %s wns %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts [format "saone_amo: final func tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
