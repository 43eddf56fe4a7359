# amo_bank global placement

source flow/scripts/stage.tcl
open_stage 3_scan
source $::env(FASTROUTE_TCL)

# Remove the buffers from synthesis, so the timing-driven placer and the
# resizer buffer the placed nets instead
remove_buffers

# Give every constant its own tie cell
# Synthesis leaves one tie cell for all constants, and the write masks of the
# memories alone have 384 loads in the pin channels.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Place timing and routability driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch the chains by location
set stitch_script flow/scripts/scan_stitch.tcl
if {[file exists $stitch_script]} {
  set ::scan_chain_count [llength [get_ports scan_in*]]
  set ::scan_report_file $::env(STAGE_DIR)/3_scan_chains.rpt
  puts "scan: sourcing $stitch_script for $::scan_chain_count chains"
  source $stitch_script
} else {
  puts "scan: SKIPPED, $stitch_script is missing, so the chains stay unstitched"
}

save_stage 3_global_place
