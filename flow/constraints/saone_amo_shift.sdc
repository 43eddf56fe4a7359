# saone_amo scan shift mode, in ps and fF

# The tester drives both clock pins in phase at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high, so only the chains are timed between flops.
set_case_analysis 1 [get_ports scan_en]

# Tie the constant bank outputs
# Each bank ties rsp_data[103:99], the status field's high bits, low, and its Liberty view gives a constant
# output no arc. Holding them at 0 keeps the 160 buffer flops behind them from reading as unconstrained.
set_case_analysis 0 [get_pins {u_bank*/rsp_data[99] u_bank*/rsp_data[100] u_bank*/rsp_data[101] u_bank*/rsp_data[102] u_bank*/rsp_data[103]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories and the bank by 10%, because their timing rests on the memories' typical-only views.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */amo_bank]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */amo_bank]

source /opt/signoff/sdc.tcl

# Core clock ports, scan included
# Each scan end is timed against the clock of the flop behind it: chain 91, the spine's pclk chain, with the APB
# ports against pclk, the others against clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 91} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {req_valid req_data[*] rsp_ready wake_ready hif_s_data[*] hif_s_side[*]}]
set clk_outputs [get_ports {req_ready rsp_valid rsp_data[*] wake_valid wake_data[*] hif_n_data[*] hif_n_side[*]}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_input_delay {*}$outside -max 4000 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 4000 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]

# APB and the pclk scan chain's ends
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[91]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[91]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# Both resets are released through the two-flop synchronizers in amo_reset_sync. Bound each pin by one shift
# period and check no hold, because the synchronizer absorbs the arrival.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# No chain passes from one clock to the other, and each chain's ends are timed against its own clock, so the
# paths between clk and pclk are the functional crossings through amo_sync. While shifting, the scan flops take SI
# and the synchronizer flops hold nothing of use. Each crossing is bounded by one shift period and has no hold
# check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
