# saone_amo scan flop swap

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
load_stage $::env(TOP_BUILD)/2_3_pins.odb

# Swap the spine's flops for their scan twins
# The banks bring their own chains, so only the spine's flops are swapped here.
set swap_script $::env(REPO_DIR)/flow/scripts/scan_swap.tcl
if {[file exists $swap_script]} {
  puts "saone_amo: sourcing $swap_script"
  source $swap_script
} else {
  puts "saone_amo: scan swap SKIPPED, $swap_script is missing, so the spine's flops stay unswapped"
}

write_db $::env(TOP_BUILD)/3_1_scan.odb
