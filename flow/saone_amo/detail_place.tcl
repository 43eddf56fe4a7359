# saone_amo detailed placement and repair

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
load_stage $::env(TOP_BUILD)/3_2_gplace.odb
set_dont_use $::env(DONT_USE_CELLS)

# Legalize
detailed_placement

# Repair slew, capacitance, fanout and long wires at the slow corner
# scan_en is released from its case analysis here, because the repair leaves a constant net unbuffered, and this
# one reaches the SE and SI pins of every scan flop.
unset_case_analysis [get_ports scan_en]

# Buffer every port but the clocks
# Each input then drives one buffer beside its pin, and each output is driven by one, so the logic behind a pin
# sees the same load and drive wherever it is placed.
buffer_ports -inputs -outputs
detailed_placement

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup in func, which bist shares and shift meets with room to spare
# Repair to 50 ps of slack, because the bank-to-merge paths otherwise keep the weak drivers that placement gave
# them, and the clock tree and routing will take part of that margin.
repair_timing -setup -skip_pin_swap -max_passes 10 -setup_margin 50

# Legalize the repairs and check the result
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(TOP_BUILD)/3_3_place.odb
