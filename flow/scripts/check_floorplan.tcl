# Bank floorplan check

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
set core [$block getCoreArea]

# Utilization of cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
set target $::env(TARGET_UTILIZATION)
report utilization [expr {abs($utilization - $target) <= 0.03}] \
  [format "%.1f%% against %.0f%% +/- 3" [expr {100 * $utilization}] [expr {100 * $target}]]

# Outline aspect, height over width
set aspect [expr {double([$die dy]) / [$die dx]}]
report aspect [expr {abs($aspect - $::env(ASPECT_RATIO)) <= 0.02}] \
  [format "%.3f (%.3f x %.3f um) against %.2f +/- 0.02" $aspect [microns [$die dx]] [microns [$die dy]] $::env(ASPECT_RATIO)]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
report macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"

# Pairs west to east, the first of each mirrored so that the pins face
set facing 1
set detail {}
set index 0
foreach inst $macros {
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    set facing 0
  }
  lappend detail "[$inst getName] [$inst getOrient]"
  incr index
}
report macro_orientation $facing [join $detail ", "]

# Pin channels between the partners
set channels 1
set detail {}
foreach {left right} $macros {
  set width [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {abs($width - $::env(PIN_CHANNEL_WIDTH)) > 0.5} {
    set channels 0
  }
  lappend detail [format "%.2f um" $width]
}
report pin_channels $channels "[join $detail ", "] against $::env(PIN_CHANNEL_WIDTH) um +/- 0.5"

# One row on the outer short edge, inside the core
set on_edge 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set on_edge 0
  }
}
report macro_row $on_edge "every macro inside the core and on its south edge at y [microns [$core yMin]]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
report macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [join $overlaps {, }]"

# Signal pins on the spine edge, on the pin layer
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set ok 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bpin getPlacementStatus] ne "NONE" && [[$box getTechLayer] getName] eq $::env(PIN_LAYER) && [$box xMax] == [$die xMax]} {
        set ok 1
      }
    }
  }
  if {!$ok} {
    lappend misplaced [$bterm getName]
  }
}
report pins [expr {[llength $misplaced] == 0}] \
  "[expr {$count - [llength $misplaced]}] of $count on the east edge on $::env(PIN_LAYER) [lrange $misplaced 0 9]"

# Routing layers, in the settings and in the supply wiring
report routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M5"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) against M5"
set top_level [[$tech findLayer M5] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        dict set above [$layer getName] 1
      }
    }
  }
}
report supply_layers [expr {[dict size $above] == 0}] "supply wiring above M5: [expr {[dict size $above] ? [dict keys $above] : {none}}]"

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: every floorplan check passed"
