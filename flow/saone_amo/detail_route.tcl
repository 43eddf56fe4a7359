# saone_amo detailed routing

source $::env(REPO_DIR)/flow/saone_amo/backend.tcl
set ::clock_tree_built 1
load_corners $::env(TOP_BUILD)/5_1_grt.odb slow
source $::env(FASTROUTE_TCL)

# Stop unless global routing left its guides in the database
if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}

# Route on M2 to M7, the layers that FASTROUTE_TCL set, with the global routes as guides
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/5_2_route_drc.rpt \
  -output_maze $::env(TOP_BUILD)/logs/5_2_maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 10 \
  -verbose 1

# Count what is left
set violations 0
if {[file exists $::env(TOP_BUILD)/reports/5_2_route_drc.rpt]} {
  set file [open $::env(TOP_BUILD)/reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "drt: $violations violations left"
if {[llength [info commands design_is_routed]] && ![design_is_routed]} {
  error "detail_route: nets are left unrouted"
}
report_design_area

write_db $::env(TOP_BUILD)/5_2_route.odb
