# saone_amo placed timing by mode

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
set mode $::env(TOP_MODE)
load_stage $::env(TOP_BUILD)/3_3_place.odb $mode
estimate_parasitics -placement

# Check the constraints
check_setup -verbose

# Report the slack and the worst paths of each group
set report $::env(TOP_BUILD)/reports/3_timing_$mode.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "saone_amo: %s wns %.1f ps" $mode $wns]
puts [format "saone_amo: %s tns %.1f ps" $mode $tns]
puts [format "saone_amo: %s worst hold %.1f ps (ideal clocks)" $mode $hold]
puts "saone_amo: $mode paths in $report"
