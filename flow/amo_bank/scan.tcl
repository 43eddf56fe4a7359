# amo_bank scan flop swap

source flow/scripts/stage.tcl
open_stage 2_pdn

# Swap the flops for their scan twins
set swap_script flow/scripts/scan_swap.tcl
if {[file exists $swap_script]} {
  puts "scan: sourcing $swap_script"
  source $swap_script
} else {
  puts "scan: SKIPPED, $swap_script is missing, so the flops stay unswapped"
}

save_stage 3_scan
