# saone_amo timing repair after the clock tree

source $::env(REPO_DIR)/flow/saone_amo/backend.tcl
set ::clock_tree_built 1
set corners $::env(REPAIR_CORNERS)
load_corners $::env(TOP_BUILD)/4_1_cts.odb $corners
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
estimate_parasitics -placement

# Report the misses that the tree left
set report $::env(TOP_BUILD)/reports/4_2_before_repair.rpt
file delete $report
foreach corner $corners {
  set scene [sta::find_scene $corner]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 >> $report
  puts [format "saone_amo: tree %s wns %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Repair setup, then hold at both corners
# The scan enable is left free so that the shift paths get hold repair too.
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Legalize
detailed_placement
check_placement -verbose
global_connect

write_db $::env(TOP_BUILD)/4_2_repair.odb

# Report timing by corner
estimate_parasitics -placement
set report $::env(TOP_BUILD)/reports/4_2_timing.rpt
file delete $report
foreach corner $corners {
  set scene [sta::find_scene $corner]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  puts [format "saone_amo: repair %s wns %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts [format "saone_amo: repair tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
