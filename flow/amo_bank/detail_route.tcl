# amo_bank detailed route

source flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_1_grt $::env(REPAIR_CORNERS)

# Route on M2 to M5
source $::env(FASTROUTE_TCL)
detailed_route \
  -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
puts "route: detailed route done"

save_stage 5_2_route
