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

# Upsize the clock buffers that leave a slow edge
# Sign-off holds every clock pin to 60 ps of slew at the typical corner, about 80 ps at the slow one, and the
# tree builder keeps no such limit. A tree buffer whose load sees more than CLOCK_SLEW_TARGET at the slow corner
# takes the next larger buffer of the tree's list, in two rounds.
set tree_buffers $::env(CTS_BUF_LIST)
foreach round {1 2} {
  sta::worst_slack_cmd max
  set upsized {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_TARGET)} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set size [lsearch $tree_buffers [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $tree_buffers] - 1 || $inst in $upsized} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $tree_buffers [expr {$size + 1}]]]
      lappend upsized $inst
    }
  }
  estimate_parasitics -placement
  puts "repair: round $round upsized [llength $upsized] clock buffers"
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
