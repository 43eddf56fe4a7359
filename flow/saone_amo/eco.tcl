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
# broadcast to the four banks). Each net with a pin within 30 ps of the limit gets a BUFx6f beside its
# driver that takes over all of its loads. Nets whose driver is already a buffer or inverter of that
# strength are left to repair_design.
global_route -start_incremental
set_max_transition 290 [current_design]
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
