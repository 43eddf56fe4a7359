# amo_bank floorplan

source flow/scripts/stage.tcl

# Read the netlist
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the outline
# The core holds the cells after scan insertion and repair, the taps and the
# macros at the target utilization:
#   core area = ((1 + margin) * cell area + tap area + macro area) / utilization
# The outline (die) has height = aspect * width. With the core margin m on
# every side, the core width w solves
#   (w) * (aspect * (w + 2m) - 2m) = core area
# Taps are estimated from a first outline without them, one at each row end
# and one every TAP_DISTANCE along the row.
set utilization $::env(TARGET_UTILIZATION)
set aspect $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]

proc core_width {area aspect margin} {
  set b [expr {2.0 * $margin * ($aspect - 1.0)}]
  return [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $area)) / (2.0 * $aspect)}]
}

set grown_area [expr {(1.0 + $::env(SCAN_AND_REPAIR_MARGIN)) * $cell_area + $macro_area}]
set width [core_width [expr {$grown_area / $utilization}] $aspect $margin]
set height [expr {$aspect * ($width + 2 * $margin) - 2 * $margin}]
set rows [expr {int($height / $row_height)}]
set taps [expr {$rows * (2 + int($width / $::env(TAP_DISTANCE)))}]
set target_area [expr {($grown_area + $taps * $tap_area) / $utilization}]
set width [core_width $target_area $aspect $margin]
set height [expr {$aspect * ($width + 2 * $margin) - 2 * $margin}]

# Snap the core to whole sites and rows
set core_width [expr {round($width / $site_width) * $site_width}]
set core_height [expr {round($height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %d taps estimated, core %.3f x %.3f um, outline %.3f x %.3f um, aspect %.3f" \
  $taps $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find the macros
# The row runs west to east along the south edge, as three facing pairs. The
# first macro of a pair is mirrored so that its pins face its partner's.
set macro_order {u_waiter u_barrier u_word0 u_word1 u_word2 u_word3}
foreach name $macro_order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]u_ram\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one macro ${name}/u_ram, found [llength $found]"
  }
  set macro($name) [lindex $found 0]
}

# Place the macro row
# A macro's pins must cross an M3 track, in either orientation, so each macro
# moves east by the least amount that puts its pin column over one.
proc track_pattern {layer_name axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

lassign [track_pattern M3 x] track_origin track_step
set channel [expr {round($::env(PIN_CHANNEL_WIDTH) / $site_width) * $site_width}]
set halo $::env(MACRO_HALO)
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin

# Push the row against the spine edge, leaving the spare width at the west
# end. Each track shift can add up to one track step.
set row_width [expr {3 * $channel + 2 * $halo + 6 * $track_step}]
foreach name $macro_order {
  set row_width [expr {$row_width + [microns [[$macro($name) getMaster] getWidth]]}]
}
set x [expr {$core_right - $row_width}]
if {$x < $core_left} {
  error [format "floorplan: the macro row needs %.3f um, the core is %.3f um wide" $row_width $core_width]
}
set row_left $x

set index 0
foreach name $macro_order {
  set inst $macro($name)
  set master [$inst getMaster]
  set macro_width [microns [$master getWidth]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [$mterm getBBox]
      break
    }
  }
  if {$index % 2 == 0} {
    set orientation MY
    set pin_low [expr {$macro_width - [microns [$pin_box xMax]]}]
    set pin_high [expr {$macro_width - [microns [$pin_box xMin]]}]
  } else {
    set orientation R0
    set pin_low [microns [$pin_box xMin]]
    set pin_high [microns [$pin_box xMax]]
  }
  set track [expr {$track_origin + $track_step * ceil(($x + $pin_low - $track_origin) / $track_step - 1e-6)}]
  if {$track > $x + $pin_high} {
    set x [expr {$track - $pin_high}]
  }
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-10s %-18s at (%.3f, %.3f) %s" $name [$master getName] $x $core_bottom $orientation]
  if {$index % 2 == 0} {
    set x [expr {$x + $macro_width + $channel}]
  } else {
    set x [expr {$x + $macro_width + $halo}]
  }
  incr index
}
set row_top 0.0
foreach name $macro_order {
  set row_top [expr {max($row_top, [microns [[$macro($name) getBBox] yMax]])}]
}
puts [format "floorplan: macro row from x %.3f to %.3f, up to y %.3f" $row_left [expr {$x - $halo}] $row_top]

# Thin the pin channels
# Each channel keeps room for the memory input buffers, write-mask ties and
# hold fixes, but no more, to avoid logic jamming the mouth of the channel.
# The blockages are soft because the detailed placer treats a partial
# blockage as a full one.
foreach {left right} $macro_order {
  set left_box [$macro($left) getBBox]
  set right_box [$macro($right) getBBox]
  set channel_box [list [microns [$left_box xMax]] [microns [$left_box yMin]] \
    [microns [$right_box xMin]] [microns [expr {max([$left_box yMax], [$right_box yMax])}]]]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $channel_box {dbu $value}]]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
  $blockage setSoft
  puts "floorplan: channel $left $right at $channel_box, density $::env(CHANNEL_DENSITY)%"
}

# Place the pins
# Groups marked north stack down from the top of the core, and south groups
# stack up from the top of the macro row, which takes the outer end of the
# edge. The middle group is centred on the edge, and every pin is on a track
# of the pin layer.
set pins_file [open $::env(PIN_FILE)]
set groups {}
foreach line [split [read $pins_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "group"} {
    lassign $line keyword group_name anchor
    if {$anchor ni {north middle south}} {
      error "floorplan: group $group_name has no anchor north, middle or south"
    }
    lappend groups [list $group_name $anchor]
    set members($group_name) {}
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$first > $last ? -1 : 1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend members($group_name) "$bus\[$bit\]"
    }
  } else {
    lappend members($group_name) $line
  }
}
close $pins_file

# Check the list against the ports
set listed {}
foreach group $groups {
  foreach pin $members([lindex $group 0]) {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "floorplan: $::env(PIN_FILE) names $pin, which is no port of $::env(DESIGN_NAME)"
    }
    if {[dict exists $listed $pin]} {
      error "floorplan: $::env(PIN_FILE) names $pin twice"
    }
    dict set listed $pin 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "floorplan: port [$bterm getName] is missing from $::env(PIN_FILE)"
  }
}

set pitch $::env(PIN_PITCH)
set gap $::env(PIN_GROUP_GAP)
set pin_layer [[[ord::get_db] getTech] findLayer $::env(PIN_LAYER)]
set pin_width [microns [$pin_layer getWidth]]
set pin_length [expr {4 * $pin_width}]
set edge_x [expr {$die_width - $pin_length / 2.0}]
lassign [track_pattern $::env(PIN_LAYER) y] pin_origin pin_step
proc snap_track {y} {
  global pin_origin pin_step
  return [expr {$pin_origin + $pin_step * round(($y - $pin_origin) / $pin_step)}]
}

set y [expr {$margin + $core_height - 0.5}]
foreach group $groups {
  lassign $group group_name anchor
  if {$anchor ne "north"} continue
  foreach pin $members($group_name) {
    set location($pin) [snap_track $y]
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y - $gap}]
}
set north_end $y

set y [expr {$row_top + $halo + 0.5}]
foreach group [lreverse $groups] {
  lassign $group group_name anchor
  if {$anchor ne "south"} continue
  foreach pin [lreverse $members($group_name)] {
    set location($pin) [snap_track $y]
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + $gap}]
}
set south_end $y

foreach group $groups {
  lassign $group group_name anchor
  if {$anchor ne "middle"} continue
  set count [llength $members($group_name)]
  set y [expr {$die_height / 2.0 + ($count - 1) * $pitch / 2.0}]
  foreach pin $members($group_name) {
    set location($pin) [snap_track $y]
    set y [expr {$y - $pitch}]
  }
}
if {$north_end < $die_height / 2.0 + $pitch || $south_end > $die_height / 2.0 - $pitch} {
  error "floorplan: the pins overrun the middle of the edge"
}

foreach pin [dict keys $listed] {
  place_pin -pin_name $pin -layer $::env(PIN_LAYER) \
    -location [list $edge_x $location($pin)] -pin_size [list $pin_length $pin_width] \
    -force_to_die_boundary -placed_status
}
puts "floorplan: [dict size $listed] pins on the east edge"

save_stage 2_floorplan
