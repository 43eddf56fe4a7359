# amo_bank global route

source flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 4_cts $::env(REPAIR_CORNERS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Route, stopping at any overflow
pin_access
global_route -congestion_report_file $::env(STAGE_DIR)/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair with the routed parasitics
# Only the nets that the repairs touch are routed again.
global_route -start_incremental
unset_dont_use [get_lib_cells */SDFH*]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
puts "route: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers at global route"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_1_grt_congestion_repaired.rpt -verbose
global_connect

save_stage 5_1_grt

# Report timing by corner
estimate_parasitics -global_routing
set report $::env(STAGE_DIR)/5_1_grt_timing.rpt
file delete $report
foreach corner $::env(REPAIR_CORNERS) {
  puts "timing: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
