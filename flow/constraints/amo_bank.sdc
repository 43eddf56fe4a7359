# amo_bank constraints, in ps and fF

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
  error "amo_bank.sdc: unknown mode '$mode', expected func, bist or shift"
}

# Core clock
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Note that bist mode is the func constraint set in the bank. The BIST mux
# selects come from a register in amo_bist, which case analysis can't hold, so
# func already times the memory inputs through the BIST mux.
if {$mode eq "shift"} {
  # Hold scan_en high in shift, so only the chains are timed, at 100 MHz.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan_en low in func and bist, so the scan inputs of the flops are not
  # timed as functional paths.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10% because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Spine interface
# The spine's broadcast and merge registers use 600 ps of each cycle, so the
# bank's port flops must sit close to their pins.
set input_budget 600
set output_budget 600
if {$mode eq "shift"} {
  set input_budget 4000
  set output_budget 4000
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
