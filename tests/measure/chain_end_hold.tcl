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

# Read the shift constraints, or their earlier form
set handle [open $::env(REPO_DIR)/flow/constraints/saone_amo_shift.sdc]
set text [read $handle]
close $handle
if {$earlier} {
  set edits {
    {hif_s_side[*]} {hif_s_side[*] scan_in[91]}
    {hif_n_side[*]} {hif_n_side[*] scan_out[91]}
    { apb_pwdata[*] scan_in[91]} { apb_pwdata[*]}
    { apb_pslverr scan_out[91]} { apb_pslverr}
    {set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]} {}
    {set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]} {}
  }
  foreach {from to} $edits {
    if {[string first $from $text] < 0} {
      puts "chain_end_hold: the shift constraints no longer hold '$from'"
      exit 1
    }
    set text [string map [list $from $to] $text]
  }
}
set sdc [file join [file dirname $::env(CHAIN_REPORT)] [expr {$earlier ? "shift_earlier.sdc" : "shift.sdc"}]]
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $sdc

set report $::env(CHAIN_REPORT)
set form [expr {$earlier ? "ports against clk, no hold exception between the clocks" : "the shift constraints"}]
set handle [open $report w]
puts $handle "shift at $corner, $form"
close $handle
foreach delay {min max} {
  report_checks -path_delay $delay -to [get_ports {scan_out[91]}] -format full_clock_expanded -fields {slew cap} \
    -digits 1 >> $report
  report_checks -path_delay $delay -from [get_ports {scan_in[91]}] -format full_clock_expanded -fields {slew cap} \
    -digits 1 >> $report
}
foreach {delay side} {min to max to min from max from} {
  set port [expr {$side eq "to" ? "scan_out\[91\]" : "scan_in\[91\]"}]
  set ends [find_timing_paths -path_delay $delay -$side [get_ports $port]]
  if {![llength $ends]} {
    puts "chain_end_hold: $corner [expr {$delay eq "min" ? "hold" : "setup"}] $side $port: no path"
    continue
  }
  set end [lindex $ends 0]
  puts [format "chain_end_hold: %s %s %s %s: slack %.1f ps, %s to %s" $corner \
    [expr {$delay eq "min" ? "hold" : "setup"}] $side $port [get_property $end slack] \
    [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
}
