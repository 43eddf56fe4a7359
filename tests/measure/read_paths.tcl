# Memory read paths of amo_bank

set netlist $::env(READ_NETLIST)
set spef $::env(READ_SPEF)
set test_pattern $::env(READ_TEST_PATTERN)
set report $::env(READ_REPORT)
foreach path [list $netlist $spef] {
  if {![file isfile $path]} {
    puts "read_paths: missing $path"
    puts "read_paths: FAIL"
    exit 1
  }
}

# Read the slow corner's cells and the memories
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeregfile_64x64.lib
read_verilog $netlist
link_design amo_bank
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(READ_SDC)
puts "read_paths: $netlist with $spef at SS, functional mode"

# Name a pin's cell, or the port itself
proc source_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Tell a register from a gate by its clock pin
proc is_register {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Test logic is the BIST controller's registers and the scan enable
proc is_test_source {pin} {
  global test_pattern
  set name [source_name $pin]
  return [expr {[regexp $test_pattern $name] || [regexp {^scan_en$} $name]}]
}

# Follow each memory's read data to its first flops
# A path into a functional flop may pass only cells whose other inputs come from functional registers. The
# BIST comparators tap the read data in parallel, so their flops are listed but not followed.
set report_file [open $report w]
set rows {}
set failures 0
foreach memory [get_cells -filter "ref_name =~ fakeregfile*"] {
  set name [get_full_name $memory]
  set read_pins [get_pins -of_objects $memory -filter "direction == output"]
  set functional {}
  set taps 0
  set scan_inputs 0
  foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
    if {[is_test_source $pin]} {
      incr taps
    } elseif {[string match */SI [get_full_name $pin]]} {
      incr scan_inputs
    } else {
      lappend functional $pin
    }
  }
  if {![llength $functional]} {
    puts "read_paths: $name reaches no functional flop"
    incr failures
    continue
  }

  # Cells in series are those both after the read data and before a functional flop
  set after [dict create]
  foreach pin [get_fanout -from $read_pins -flat] {
    dict set after [get_full_name $pin] 1
  }
  set series [dict create]
  foreach pin [get_fanin -to $functional -flat] {
    if {[dict exists $after [get_full_name $pin]]} {
      if {[$pin is_top_level_port]} continue
      set instance [$pin instance]
      if {[get_full_name $instance] ne $name && ![is_register $instance]} {
        dict set series [get_full_name $instance] $instance
      }
    }
  }

  # Trace every other input of those cells back to its registers or ports
  set side_inputs 0
  set test_sources {}
  dict for {cell instance} $series {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[dict exists $after [get_full_name $pin]]} continue
      incr side_inputs
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[is_test_source $start]} {
          lappend test_sources "[source_name $start] into [get_full_name $pin]"
        }
      }
    }
  }
  set test_sources [lsort -unique $test_sources]

  # Report the worst read paths into the functional flops
  puts $report_file "# $name"
  sta::redirect_string_begin
  report_checks -from $read_pins -to $functional -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap} -digits 1
  puts $report_file [sta::redirect_string_end]
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -from $read_pins -to $functional -path_delay max] 0] slack]]
  foreach source $test_sources {
    puts "read_paths: $name test logic in series, $source"
  }
  if {[llength $test_sources] || $scan_inputs} {
    incr failures
  }
  lappend rows [list $name [llength $read_pins] [llength $functional] $taps $scan_inputs [dict size $series] $side_inputs \
    [llength $test_sources] $worst]
}
close $report_file

# Print the table and the verdict
puts [format "%-36s %5s %10s %9s %9s %9s %9s %9s %9s" memory read functional "BIST taps" "scan in" \
  "in series" "side in" "test src" "slack ps"]
foreach row $rows {
  puts [format "%-36s %5d %10d %9d %9d %9d %9d %9d %9.1f" {*}$row]
}
puts "read_paths: path reports in $report"
if {[llength $rows] != 6} {
  puts "read_paths: [llength $rows] memories traced, expected 6"
  incr failures
}
puts "read_paths: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
