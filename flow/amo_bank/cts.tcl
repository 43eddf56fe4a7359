# amo_bank clock tree

source flow/scripts/stage.tcl
open_stage 3_place $::env(REPAIR_CORNERS)
set block [ord::get_db_block]

# Arrival of the rising clock edge at a pin, in ps, late side at one corner
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Clock pins of the registers, leaving out the memories
proc register_clock_pins {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Mean register clock arrival at one corner
proc register_latency {corner} {
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins] {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Take the memories off the clock
# The tree builder would give them a macro tree of their own. They are hung
# back on the register tree once it is built, ahead of the registers.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set clock_net [$iterm getNet]
    $iterm disconnect
    lappend memory_clock_pins $iterm
  }
}
puts "cts: [llength $memory_clock_pins] memory clock pins taken off [$clock_net getName]"

# Build the register tree
# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the tree nets with their arrivals at the slow corner
set tree_nets {}
set waiting [list [list $clock_net 0]]
while {[llength $waiting]} {
  lassign [lindex $waiting 0] net level
  set waiting [lrange $waiting 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend tree_nets [list $next $level $x $y]
    lappend waiting [list $next [expr {$level + 1}]]
  }
}
set latency [register_latency slow]
set target [expr {$latency - $::env(MEMORY_CLOCK_OFFSET)}]
puts [format "cts: %d tree nets, mean register latency %.1f ps at slow, memory target %.1f ps" \
  [llength $tree_nets] $latency $target]

# Hang the memories on the tree
# Each memory gets a strong buffer beside its clock pins, which load it with
# 25 fF each, and each channel a trunk buffer at its mouth that drives the two.
# The trunk joins the tree at the level and with the size that bring the
# memory clock closest to the target. At each level the candidate is the tree
# net whose driver is nearest the mouth.
proc place_buffer {name master x y net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set channel 0
foreach {left right} $macros {
  set mouth_x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
  set trunk [place_buffer memory_clock_trunk_$channel [lindex $::env(MEMORY_CLOCK_TRUNKS) 0] \
    $mouth_x [[$left getBBox] yMax] $clock_net]
  set trunk_net [[$trunk findITerm Y] getNet]
  set probes {}
  foreach inst [list $left $right] {
    set pins {}
    foreach iterm $memory_clock_pins {
      if {[$iterm getInst] eq $inst} {
        lappend pins $iterm
        lassign [$iterm getAvgXY] found x y
      }
    }
    set driver [place_buffer "memory_clock_[llength $probes]_$channel" $::env(MEMORY_CLOCK_BUFFER) $x $y $trunk_net]
    foreach iterm $pins {
      $iterm connect [[$driver findITerm Y] getNet]
    }
    lappend probes [[lindex $pins 0] getName]
  }
  global_connect

  set nearest [dict create]
  foreach entry $tree_nets {
    lassign $entry net level x y
    set distance [expr {abs($x - $mouth_x) + abs($y - [[$left getBBox] yMax])}]
    if {![dict exists $nearest $level] || $distance < [lindex [dict get $nearest $level] 1]} {
      dict set nearest $level [list $net $distance]
    }
  }
  set best ""
  dict for {level entry} $nearest {
    set net [lindex $entry 0]
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $net
    foreach master $::env(MEMORY_CLOCK_TRUNKS) {
      $trunk swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set arrival 0.0
      foreach pin $probes {
        set arrival [expr {$arrival + [clock_arrival $pin slow] / [llength $probes]}]
      }
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $net $master $error $arrival]
      }
    }
  }
  lassign $best net master error arrival
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $net
  $trunk swapMaster [[ord::get_db] findMaster $master]
  puts [format "cts: channel %d trunk %s on %s, memory clock at %.1f ps, %.1f ps ahead of the registers" \
    $channel $master [$net getName] $arrival [expr {$latency - $arrival}]]
  incr channel
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Retime against the built tree
# Port budgets now count from the mean register arrival, so the SDC is read
# again. Hold is then repaired in shift mode as well, where scan_en is high and
# the chains are timed.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_dont_use [get_lib_cells */SDFH*]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose
global_connect

save_stage 4_cts

# Report the tree
# The memory offset is the mean register arrival less the memory clock
# arrival, at each corner.
set report $::env(STAGE_DIR)/4_cts_clock.rpt
set file [open $report w]
foreach corner $::env(REPAIR_CORNERS) {
  set latency [register_latency $corner]
  set arrivals {}
  foreach pin [register_clock_pins] {
    lappend arrivals [clock_arrival $pin $corner]
  }
  set arrivals [lsort -real $arrivals]
  set line [format "cts: %s registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
    [lindex $arrivals 0] [lindex $arrivals end] $latency [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  puts $line
  puts $file $line
  foreach iterm $memory_clock_pins {
    set arrival [clock_arrival [$iterm getName] $corner]
    set line [format "cts: %s %-40s %.1f ps, %.1f ps before the registers" $corner [$iterm getName] \
      $arrival [expr {$latency - $arrival}]]
    puts $file $line
  }
}
close $file

puts "cts: $hold_buffers hold buffers"

# Report timing by corner
# Hold at the fast corner on every memory input is the check for the early
# memory clock.
set memory_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {rclk wclk}} {
        lappend memory_inputs [$iterm getName]
      }
    }
  }
}
set report $::env(STAGE_DIR)/4_cts_timing.rpt
report_checks -path_delay min -scenes fast -to [get_pins $memory_inputs] -group_path_count 5 -digits 1 > $report
puts "timing: hold at the fast corner on [llength $memory_inputs] memory inputs"
report_checks -path_delay min -scenes fast -to [get_pins $memory_inputs] -format slack_only -digits 1
foreach corner $::env(REPAIR_CORNERS) {
  puts "timing: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
