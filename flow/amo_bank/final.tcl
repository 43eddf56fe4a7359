# amo_bank final database

source flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_4_fill $::env(REPAIR_CORNERS)
set block [ord::get_db_block]

# Write the database, and the DEF that the GDS is streamed from
save_stage 6_final
file mkdir $::env(RESULTS_DIR)
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(STAGE_DIR)/6_final.v
puts "stage: wrote $::env(RESULTS_DIR)/6_final.def"

# Report the cells
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
puts [format "stage: %d cells of %.1f um2 without taps and fill, utilization %.1f%%" $cells $cell_area \
  [expr {100 * $used_area / ([microns [$core dx]] * [microns [$core dy]])}]]

# Extract the bank and read the parasitics into each corner
# One read alone would leave the fast corner a few ps off sign-off's hold.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/6_final.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}

# Report timing by corner
set report $::env(STAGE_DIR)/6_final_timing.rpt
file delete $report
foreach corner $::env(REPAIR_CORNERS) {
  puts "timing: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
