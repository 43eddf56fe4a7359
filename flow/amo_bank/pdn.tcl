# amo_bank power grid

source flow/scripts/stage.tcl
open_stage 2_taps

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows, and M5 straps carry them. The straps are
# the bank's supply pins, which the top level joins from M6.
set width $::env(STRAP_WIDTH)
set spacing $::env(STRAP_SPACING)
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memory grid
# The memories' supply pins are M4 stripes across the macro, which the M5
# straps of the core grid cross.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo [list $::env(MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_DIR)/2_pdn_$net.rpt
  puts "pdn: $net connected"
}

save_stage 2_pdn
