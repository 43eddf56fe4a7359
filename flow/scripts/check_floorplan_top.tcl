# Top-level floorplan check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
puts "check: $::env(CHECK_DB)"

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]

# Bank orientations and corners
# u_bank0 south-west, u_bank1 south-east, u_bank2 north-west, u_bank3 north-east, each facing the spine.
set expected {u_bank0 {R0 west south} u_bank1 {MY east south} u_bank2 {MX west north} u_bank3 {R180 east north}}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set placed 1
set detail {}
dict for {name want} $expected {
  lassign $want orient side end
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set placed 0
    lappend detail "$name missing"
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $centre_x}]
  set south [expr {[$box yMax] <= $centre_y}]
  if {[$inst getOrient] ne $orient || $west != ($side eq "west") || $south != ($end eq "south") || ![$inst isFixed]} {
    set placed 0
  }
  lappend detail "$name [$inst getOrient] [expr {$west ? "west" : "east"}] [expr {$south ? "south" : "north"}]"
}
report bank_orientation $placed [join $detail ", "]

# Bank pins on the edge facing the spine
set facing 1
set detail {}
foreach name [dict keys $expected] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $centre_x} {
    set edge [$box xMax]
  } else {
    set edge [$box xMin]
  }
  set away 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] < $edge - 1000 || [$pin xMin] > $edge + 1000} {
      incr away
    }
  }
  if {$away} {
    set facing 0
  }
  lappend detail "$name $away pins away from the spine"
}
report bank_pins $facing [join $detail ", "]

# Plain channels between south and north banks
set channels 1
set detail {}
foreach {south north} {u_bank0 u_bank2 u_bank1 u_bank3} {
  set low [$block findInst $south]
  set high [$block findInst $north]
  if {$low eq "NULL" || $high eq "NULL"} continue
  set width [microns [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
  if {$width < 0 || $width > 12.0} {
    set channels 0
  }
  lappend detail [format "%s to %s %.2f um" $south $north $width]
}
report channels $channels "[join $detail {, }], at most 12 um"

# Macros inside the die, on the manufacturing grid, without overlaps
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    set legal 0
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set legal 0
    }
  }
}
report macros $legal "[llength $macros] macros inside the die, on the grid, apart"

# Ports on their edge within the spine, on M5 or M7
set spine_west [microns [$die xMin]]
set spine_east [microns [$die xMax]]
foreach name {u_bank0 u_bank2} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set spine_west [expr {max($spine_west, [microns [[$inst getBBox] xMax]])}]
  }
}
foreach name {u_bank1 u_bank3} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set spine_east [expr {min($spine_east, [microns [[$inst getBBox] xMin]])}]
  }
}
set file [open $::env(PIN_ORDER)]
set edge_of {}
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^edge\s+(\w+)$} $line -> edge]} continue
  regexp {^(\w+)} $line -> name
  dict set edge_of $name $edge
}
close $file
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  regexp {^(\w+)} [$bterm getName] -> name
  set want [expr {[dict exists $edge_of $name] ? [dict get $edge_of $name] : "none"}]
  set ok 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    foreach box [$bpin getBoxes] {
      set on_edge [expr {($want eq "south" && [$box yMin] == [$die yMin]) || ($want eq "north" && [$box yMax] == [$die yMax])}]
      set in_spine [expr {[microns [$box xMin]] >= $spine_west && [microns [$box xMax]] <= $spine_east}]
      set layer [[$box getTechLayer] getName]
      if {$on_edge && $in_spine && $layer in {M5 M7}} {
        set ok 1
      }
    }
  }
  if {!$ok} {
    lappend misplaced [$bterm getName]
  }
}
report pins [expr {[llength $misplaced] == 0}] \
  "[expr {$count - [llength $misplaced]}] of $count on their edge within the spine on M5 or M7 [lrange $misplaced 0 9]"

# Routing layers in the settings
report routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) against M7"

# M8 and M9 carry power only, and both carry it
# Routed signal wires are held below M8 by MAX_ROUTING_LAYER above.
set top_signal [[$tech findLayer M7] getRoutingLevel]
set signal_above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_signal} {
        lappend signal_above [$net getName]
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
report power_layers [expr {[llength $signal_above] == 0 && $mesh}] \
  "[llength [lsort -unique $signal_above]] signal nets above M7, supply on [lsort [dict keys $supply_layers]]"

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: every floorplan check passed"
