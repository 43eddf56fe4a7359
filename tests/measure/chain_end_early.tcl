# Shift paths at the ends of the pclk scan chain on the top's global-routed database, at one corner
#
# An early look, before the top is routed in detail: the database of stage 5_1_grt with its wires estimated from
# placement, clock wires on M5 as in the flow's own timing, in an OpenROAD session of the ORFS environment. The
# constraints and the report are those of chain_end_hold.tcl.
#
# CHAIN_CORNER   slow or fast
# CHAIN_EARLIER  1 for the earlier form of the constraints
# CHAIN_REPORT   the report file

source $::env(REPO_DIR)/tests/measure/chain_end_common.tcl
set corner $::env(CHAIN_CORNER)
set earlier [expr {[info exists ::env(CHAIN_EARLIER)] && $::env(CHAIN_EARLIER) eq "1"}]
set database $::env(TOP_BUILD)/5_1_grt.odb
if {![file isfile $database]} {
  puts "chain_end_hold: missing $database"
  exit 1
}
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $database
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc [chain_end_constraints $earlier $::env(CHAIN_REPORT)]
estimate_parasitics -placement
chain_end_report [dict get {slow SS fast FF} $corner] $earlier $::env(CHAIN_REPORT)
