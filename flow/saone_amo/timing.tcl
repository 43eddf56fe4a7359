# saone_amo timing by mode

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
source $::env(REPO_DIR)/flow/saone_amo/backend.tcl
set mode $::env(TOP_MODE)
set stage $::env(TOP_STAGE)
set report $::env(TOP_BUILD)/reports/[string index $stage 0]_timing_$mode.rpt

# Load the placed top at the slow corner with ideal clocks, or the finished one at every corner with its
# extracted parasitics
if {$stage eq "3_3_place"} {
  set corners {}
  load_stage $::env(TOP_BUILD)/$stage.odb $mode
  estimate_parasitics -placement
} else {
  set corners {slow typical fast}
  set ::clock_tree_built 1
  load_corners $::env(TOP_BUILD)/$stage.odb $corners $mode $::env(TOP_BUILD)/$stage.spef
}

# Check the constraints
check_setup -verbose

# Report the slack and the worst paths of each group
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {![llength $corners]} {
  puts [format "saone_amo: %s wns %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "saone_amo: %s tns %.1f ps" $mode [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "saone_amo: %s worst hold %.1f ps (ideal clocks)" $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "saone_amo: %s %s wns %.1f ps, worst hold %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
if {[llength $corners]} {
  puts [format "saone_amo: %s tns %.1f ps" $mode [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
puts "saone_amo: $mode paths in $report"
