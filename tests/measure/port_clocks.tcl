# Clocks of the top's port paths
#
# Every port budget names one clock. In each mode, every register behind an input port and every register in
# front of an output port must be on the clock that the port's delays name, so that each port is timed, hold
# included, against the flop that it meets. The reset pins are the one listed case: each is released through
# the synchronizers of both clocks, and the constraints bound it without a hold check.
#
# PORT_NETLIST   the top's final netlist, with the bank as a cell
# PORT_BANK_LIB  the bank's slow Liberty view
# PORT_MODE      the mode whose SDC is read
# PORT_BREAK     if 1, scan_in[91] and scan_out[91] also get delays against clk, as a bad input that must fail

set netlist $::env(PORT_NETLIST)
set bank_lib $::env(PORT_BANK_LIB)
set break_ports [expr {[info exists ::env(PORT_BREAK)] && $::env(PORT_BREAK) eq "1"}]
foreach path [list $netlist $bank_lib] {
  if {![file isfile $path]} {
    puts "port_clocks: missing $path"
    puts "port_clocks: FAIL"
    exit 1
  }
}
set reset_ports {rst_n presetn}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeregfile_64x64.lib
read_liberty $bank_lib
read_verilog $netlist
link_design saone_amo

# Clock names of a path end's two sides
proc end_clocks {path_end} {
  set names {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $side]
    lappend names [expr {$clock eq "" ? "none" : [get_name $clock]}]
  }
  return $names
}

set mode $::env(PORT_MODE)
source $::env(REPO_DIR)/flow/constraints/saone_amo_$mode.sdc
if {$break_ports} {
  set_input_delay -clock clk -add_delay 0 [get_ports {scan_in[91]}]
  set_output_delay -clock clk -add_delay 0 [get_ports {scan_out[91]}]
}
set misses 0
set ports 0
set untimed 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $reset_ports} continue
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    incr untimed
    continue
  }
  incr ports
  set pairs {}
  foreach path_end $ends {
    set pair [end_clocks $path_end]
    if {[lindex $pair 0] ne [lindex $pair 1] && $pair ni $pairs} {
      lappend pairs $pair
    }
  }
  foreach pair $pairs {
    puts [format "port_clocks: %s %s from %s to %s" $mode $name {*}$pair]
    incr misses
  }
}
puts [format "port_clocks: %s, %d ports timed, %d without a timed path, %d port and clock pairs across clocks" \
  $mode $ports $untimed $misses]
if {!$ports} {
  puts "port_clocks: $mode times no port"
}
set failed [expr {$misses || !$ports}]
puts [expr {$failed ? "port_clocks: FAIL" : "port_clocks: PASS"}]
exit $failed
