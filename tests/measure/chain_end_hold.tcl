# Shift hold at the ends of the pclk scan chain, at one corner
#
# Reports the hold and setup paths into scan_out[91] and from scan_in[91] in shift, on the top's final netlist
# with its extracted wires and the bank as a cell. With CHAIN_EARLIER=1 the two ports are timed against clk, as
# the constraints once gave them, and the hold exceptions between the two clocks are left out, so that the report
# shows the hold that the exception removed.
#
# CHAIN_NETLIST  the top's final netlist
# CHAIN_SPEF     its parasitics at the corner
# CHAIN_BANK_LIB the bank's Liberty view at the corner
# CHAIN_CORNER   SS or FF
# CHAIN_REPORT   the report file

set corner $::env(CHAIN_CORNER)
set earlier [expr {[info exists ::env(CHAIN_EARLIER)] && $::env(CHAIN_EARLIER) eq "1"}]
foreach path [list $::env(CHAIN_NETLIST) $::env(CHAIN_SPEF) $::env(CHAIN_BANK_LIB)] {
  if {![file isfile $path]} {
    puts "chain_end_hold: missing $path"
    exit 1
  }
}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeregfile_64x64.lib
read_liberty $::env(CHAIN_BANK_LIB)
read_verilog $::env(CHAIN_NETLIST)
link_design saone_amo
read_spef $::env(CHAIN_SPEF)
set ::clock_tree_built 1

# Read the shift constraints, or their earlier form, and report
source $::env(REPO_DIR)/tests/measure/chain_end_common.tcl
read_sdc [chain_end_constraints $earlier $::env(CHAIN_REPORT)]
chain_end_report $corner $earlier $::env(CHAIN_REPORT)
