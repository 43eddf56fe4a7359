# saone_amo functional mode, in ps and fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, so the scan inputs of the flops and clock gates are not timed as functional paths.
set_case_analysis 0 [get_ports scan_en]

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

# Request, response and wake ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports req_ready]
set_input_delay {*}$outside -max 450 [get_ports rsp_ready]
set_output_delay {*}$outside -max 450 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports wake_ready]
set_output_delay {*}$outside -max 450 [get_ports {wake_valid wake_data[*]}]

# Host-interface pass-through
set_input_delay {*}$outside -max 550 [get_ports {hif_s_data[*] hif_s_side[*]}]
set_output_delay {*}$outside -max 550 [get_ports {hif_n_data[*] hif_n_side[*]}]

set clk_inputs [get_ports {req_valid req_data[*] rsp_ready wake_ready hif_s_data[*] hif_s_side[*]}]
set clk_outputs [get_ports {req_ready rsp_valid rsp_data[*] wake_valid wake_data[*] hif_n_data[*] hif_n_side[*]}]
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -min 0 $clk_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# They carry no functional data while scan_en is low, so they get a small outside budget of 100 ps, which keeps
# every path constrained without letting the chains bind here. shift times them at their own budget. Each end is
# timed against the clock of the flop behind it: chain 91, the spine's pclk chain, against pclk, the others
# against clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 91} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 100 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 100 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[91]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[91]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[91]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[91]}]

# Resets
# Both resets assert asynchronously and are released through the two-flop synchronizers in amo_reset_sync, in
# their own domain and in the other one. Bound each pin by one core period, the shorter of the two, and check no
# hold, because the synchronizer absorbs the arrival.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# APB writes and BIST start cross to clk as held data qualified by a toggle through amo_sync, and the acknowledge
# and BIST done toggles cross back the same way. The data is stable for at least two destination cycles before
# the toggle is seen, so each crossing is bounded by one period of the destination clock and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
