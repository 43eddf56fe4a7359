# amo_bank detailed placement

source flow/scripts/stage.tcl
open_stage 3_global_place
source $::env(FASTROUTE_TCL)

# Free the scan enable for the design repairs
# Under case analysis its net is a constant, so it would get neither a port
# buffer nor a buffer tree for its 3,500 loads.
unset_case_analysis [get_ports scan_en]

# Buffer the ports
# This comes after stitching, because the stitch hangs each scan_out port
# straight on the last flop of its chain, which may also be a functional flop.
buffer_ports

# Let the resizer size the scan flops
# The platform bars SDF* so that synthesis maps no scan flop, but the swapped
# flops must still be sized like any other cell.
unset_dont_use [get_lib_cells */SDFH*]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, then repair setup in func
# Setup repair must not see scan_en as a 1 GHz input, so the SDC is read again.
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Check both supplies with every cell placed
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_DIR)/3_place_$net.rpt
}

save_stage 3_place

# Report the cells
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
puts [format "stage: %d cells of %.1f um2 without taps, utilization %.1f%%" $cells $cell_area \
  [expr {100 * $used_area / ([microns [$core dx]] * [microns [$core dy]])}]]

# Report timing at the slow corner in every mode
# The SDC reads its mode from SIGNOFF_MODE, as in a sign-off session.
estimate_parasitics -placement
foreach mode {func bist shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set report $::env(STAGE_DIR)/3_place_$mode.rpt
  puts "timing: mode $mode"
  if {![check_setup -verbose > $report]} {
    error "timing: mode $mode has unconstrained endpoints or unclocked paths, see $report"
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
