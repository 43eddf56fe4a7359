# amo_bank routing ECO

source flow/scripts/stage.tcl
set ::clock_tree_built 1
open_stage 5_2_route $::env(REPAIR_CORNERS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Time the routed bank on its extraction
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/5_2_route.spef
}
puts "route: before the ECO"
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer the nets near the slew limit
# The long nets from the shared write-data drivers to the channel buffers come
# out over the Liberty limit of 320 ps once routed, behind AOI21x1 and OAI22x1
# drivers that have no larger size. repair_design can't buffer them here
# (RSZ-3006), so each net with a pin over the limit gets a buffer beside its
# driver that takes over all of its loads. A margin below the limit was tried
# and pulled in nets behind BUFx5 drivers, which the BUFx4 made slower.
global_route -start_incremental
set report $::env(STAGE_DIR)/5_3_eco_slew.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set slow_nets [dict create]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getFirstOutput] ne "NULL"} {
    dict set slow_nets [$net getName] $net
  }
}
close $file

set channel_buffers [get_cells channel*_buffer_*]
unset_dont_touch $channel_buffers
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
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
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "route: $name buffered after [$driver getName] ([[$driver getMaster] getName])"
  incr index
}
set_dont_touch $channel_buffers
global_connect
detailed_placement
check_placement -verbose

# Unroute every net whose pins were changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_3_eco_congestion.rpt

# Route them in detail
detailed_route \
  -output_drc $::env(STAGE_DIR)/5_3_eco_drc.rpt \
  -verbose 1
global_connect

save_stage 5_3_eco

# Report the repaired bank
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/5_3_eco.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/5_3_eco.spef
}
puts "route: after the ECO, against the Liberty limit"
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
