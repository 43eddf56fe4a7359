# saone_amo global routing

source $::env(REPO_DIR)/flow/saone_amo/backend.tcl
set ::clock_tree_built 1
set corners $::env(REPAIR_CORNERS)
load_corners $::env(TOP_BUILD)/4_2_repair.odb $corners
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Route signals on M2 to M7 and clocks on M4 to M7
# Over the banks only M6 and M7 are free, because the bank's abstract blocks M1 to M5.
source $::env(FASTROUTE_TCL)
pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $::env(TOP_BUILD)/reports/5_1_congestion.rpt \
  -verbose

# Repair slew, capacitance and timing on the routed wires
# The scan enable is left free, as after the tree, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "grt: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repairs"

# Legalize the repairs and route the nets that moved
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_1_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]

write_db $::env(TOP_BUILD)/5_1_grt.odb

# Report timing by corner on the global routes
estimate_parasitics -global_routing
set report $::env(TOP_BUILD)/reports/5_1_timing.rpt
file delete $report
foreach corner $corners {
  set scene [sta::find_scene $corner]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  puts [format "saone_amo: grt %s wns %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts [format "saone_amo: grt tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
