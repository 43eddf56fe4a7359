# Shared by chain_end_hold.tcl and chain_end_early.tcl: the shift constraints in their present or earlier form,
# and the report of the paths at the ends of the pclk scan chain

# Write the shift constraints beside the report and return the file's path
# With earlier set, the two ports are timed against clk, as the constraints once gave them, and the hold
# exceptions between the two clocks are left out, so that the report shows the hold that the exception removed.
proc chain_end_constraints {earlier report} {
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
  set sdc [file join [file dirname $report] \
    [expr {$earlier ? "[file rootname [file tail $report]]_shift_earlier.sdc" : "[file rootname [file tail $report]]_shift.sdc"}]]
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
  return $sdc
}

# Report the hold and setup paths into scan_out[91] and from scan_in[91], and print one line for each
proc chain_end_report {corner earlier report} {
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
}
