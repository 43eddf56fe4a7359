# saone_amo routing ECO

source $::env(REPO_DIR)/flow/saone_amo/backend.tcl
set ::clock_tree_built 1
set corners $::env(REPAIR_CORNERS)
load_corners $::env(TOP_BUILD)/5_2_route.odb $corners
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Time the routed top on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/5_3_eco_before.spef
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "eco: before, %s wns %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer the routed nets near the slew limit
# repair_design leaves a few routed nets over the Liberty limit of 320 ps, because its own estimate of
# the wire is shorter than the route (an SDFHx1 output at the south station, the INVx2 drivers of the
# broadcast to the four banks). Each net with a pin within 50 ps of the limit gets a BUFx6f beside its
# driver that takes over all of its loads. Nets whose driver is already a buffer or inverter of that
# strength are left to repair_design. The full reroute below has moved a scan input's slew from 287 to
# 323 ps, so 30 ps was not enough.
global_route -start_incremental
set_max_transition 270 [current_design]
set report $::env(TOP_BUILD)/reports/5_3_eco_slew.rpt
report_check_types -max_slew -violators > $report
set_max_transition 320 [current_design]
set file [open $report]
set slow_nets [dict create]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> pin_name]} continue
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[regexp {^(BUF|INV)x([0-9]+)} [[[$driver getInst] getMaster] getName] -> kind strength] && $strength >= 6} continue
  dict set slow_nets [$net getName] $net
}
close $file

set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set index 0
dict for {name net} $slow_nets {
  set driver [[$net getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block $buffer_master "eco_slew_buffer_$index"]
  set buffered [odb::dbNet_create $block "eco_slew_net_$index"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "eco: $name buffered after [$driver getName] ([[$driver getMaster] getName])"
  incr index
}

# Split the clock leaves with a slow edge at the slow corner
# The tree's buffers were sized for 65 ps at the slow corner, which keeps 60 ps at the typical one, but the
# clock pins must meet 60 ps at every corner. On the routed wires a few spine leaves of 20 sinks reach 57 to
# 65 ps, mostly from the wire. Each leaf with a pin over the target gets a second buffer of its driver's
# master on the same tree net, which takes the sinks of the half of the leaf's box away from the driver.
set clock_slew_target 52.0
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_target} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "eco: [get_full_name $pin] at $slew ps has no buffer to split"
    continue
  }
  dict set slow_leaves [$net getName] $net
}

set index 0
dict for {name net} $slow_leaves {
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $driver} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }

  # Cut the sinks at the median of the box's longer side
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_position [lindex [$driver getLocation] [expr {$axis - 1}]]
  set moved [expr {abs($driver_position - [lindex $low 0 $axis]) < abs($driver_position - [lindex $high end $axis]) ? \
    $high : $low}]

  # Drive the far half from a copy of the leaf buffer at its centre
  set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_leaf_$index"]
  set leaf [odb::dbNet_create $block "eco_clock_net_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  set x 0
  set y 0
  foreach sink $moved {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $leaf
    incr x $sink_x
    incr y $sink_y
  }
  $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  puts "eco: $name split, [llength $moved] of [llength $sinks] sinks onto [$buffer getName]"
  incr index
}
global_connect

# Repair slew, setup and hold on the extracted wires
# The scan enable is left free, as in the earlier repairs, so that shift paths keep their hold.
# Setup is repaired to 20 ps, because the full reroute below has moved the worst slack by up to 12 ps, and
# hold to 10 ps, because it has moved the pass-through hold at the fast corner by 3.5 ps.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells only
# Every other cell is locked, so that the routed wires around it stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Unroute every signal and clock net
# The database keeps no global routes, so the incremental global route guides every net, and the detailed
# router then routes every guided net again beside its old wires. A first round that unrouted only the nets
# whose pins changed ended with 1.4 million violations and a crash. Every wire is destroyed instead, and the
# repaired top is routed afresh on the new guides.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $unrouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_3_eco_congestion.rpt

# Route in detail
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 10 \
  -verbose 1
set violations 0
if {[file exists $::env(TOP_BUILD)/reports/5_3_eco_drc.rpt]} {
  set file [open $::env(TOP_BUILD)/reports/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $violations router violations left"
global_connect

write_db $::env(TOP_BUILD)/5_3_eco.odb

# Report the repaired top
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/5_3_eco.spef
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "eco: after, %s wns %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_check_types -max_slew -max_capacitance -violators
