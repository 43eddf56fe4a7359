# saone_amo floorplan

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
load_stage $::env(TOP_BUILD)/1_synth.v
set block [ord::get_db_block]

# Find the banks
foreach index {0 1 2 3} {
  set bank($index) [$block findInst u_bank$index]
  if {$bank($index) eq "NULL" || [[$bank($index) getMaster] getName] ne "amo_bank"} {
    error "floorplan: no amo_bank instance u_bank$index"
  }
}
set bank_master [$bank(0) getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
puts "saone_amo: bank outline $bank_width x $bank_height um"

# Count the pins of each edge in the pin order
set edge_pins [dict create]
set file [open $::env(REPO_DIR)/flow/pins/saone_amo.pins]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^edge\s+(\w+)$} $line -> edge]} {
    dict set edge_pins $edge 0
  } elseif {[regexp {^\w+\[(\d+):(\d+)\]$} $line -> first last]} {
    dict incr edge_pins $edge [expr {abs($last - $first) + 1}]
  } else {
    dict incr edge_pins $edge
  }
}
close $file
set busier_pins [tcl::mathfunc::max {*}[dict values $edge_pins]]

# Size the spine
# The spine's width is set by the busier of the south and north edges. Its pins sit on every other M5 track
# (0.096 um) and every other M7 track (0.128 um), which gives 18.2 pins per um. Power straps on M5 and M7 take
# about 9% of those tracks, and 1 um is kept clear at each end.
set port_count [llength [$block getBTerms]]
set pins_per_um [expr {1.0 / 0.096 + 1.0 / 0.128}]
set spine_width [expr {$busier_pins / $pins_per_um / 0.91 + 2.0}]
puts "saone_amo: $port_count ports, [dict get $edge_pins south] south and [dict get $edge_pins north] north,\
  spine [format %.2f $spine_width] um wide"

# Size the die
# Banks sit 2.16 um (8 rows) inside the die. The south and north banks are about 5 um apart, a plain routing
# channel, and the rounding to whole sites and row pairs goes into the spine and the channel.
set site_width 0.054
set row_height 0.27
set margin 2.16
set channel 5.0
set die_width [expr {2 * $margin + 2 * $bank_width + $spine_width}]
set die_width [expr {ceil($die_width / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {2 * $margin + 2 * $bank_height + $channel}]
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
set spine_width [expr {$die_width - 2 * $margin - 2 * $bank_width}]
set channel [expr {$die_height - 2 * $margin - 2 * $bank_height}]
puts "saone_amo: die [format %.3f $die_width] x [format %.3f $die_height] um, channel [format %.2f $channel] um"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the banks
# Every bank faces the spine with its pin edge. The south banks are flush with the core's south edge and the
# north banks with its north edge, so the channel takes whatever height is left. place_macro snaps each copy so
# that its pins land on the top's tracks, mirrored ones too.
set west_x $margin
set east_x [expr {$die_width - $margin - $bank_width}]
set south_y $margin
set north_y [expr {$die_height - $margin - $bank_height}]
place_macro -macro_name u_bank0 -location [list $west_x $south_y] -orientation R0
place_macro -macro_name u_bank1 -location [list $east_x $south_y] -orientation MY
place_macro -macro_name u_bank2 -location [list $west_x $north_y] -orientation MX
place_macro -macro_name u_bank3 -location [list $east_x $north_y] -orientation R180
foreach index {0 1 2 3} {
  $bank($index) setPlacementStatus FIRM
  set box [$bank($index) getBBox]
  puts [format "saone_amo: u_bank%d %s at (%.3f, %.3f) to (%.3f, %.3f)" $index [$bank($index) getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Measure the spine and the channels from the placed banks
proc bank_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [bank_box $bank(0)] - bank0_bottom bank0_east bank0_top
lassign [bank_box $bank(1)] bank1_west - - -
lassign [bank_box $bank(2)] - bank2_bottom bank2_east -
lassign [bank_box $bank(3)] bank3_west bank3_bottom - -
set spine_west [expr {max($bank0_east, $bank2_east)}]
set spine_east [expr {min($bank1_west, $bank3_west)}]
puts [format "saone_amo: spine from x %.3f to %.3f, channels %.3f (west) and %.3f um (east)" \
  $spine_west $spine_east [expr {$bank2_bottom - $bank0_top}] \
  [expr {$bank3_bottom - [lindex [bank_box $bank(1)] 3]}]]

# Keep the channels plain
# The rows between the south and north banks are cut back to the spine, so the channels carry only wires.
set halo 1.08
set channel_bottom [ord::microns_to_dbu [expr {$bank0_top + $halo}]]
set channel_top [ord::microns_to_dbu [expr {$bank2_bottom - $halo}]]
set spine_low [ord::microns_to_dbu [expr {$spine_west + $halo}]]
set spine_high [ord::microns_to_dbu [expr {$spine_east - $halo}]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} continue
  set site [$row getSite]
  set site_pitch [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set first [expr {($spine_low - $origin_x + $site_pitch - 1) / $site_pitch}]
  set count [expr {($spine_high - $origin_x) / $site_pitch - $first}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x + $first * $site_pitch}] $origin_y $orient HORIZONTAL \
    $count $site_pitch
  incr cut
}
puts "saone_amo: $cut channel rows cut back to the spine"

# Taps
# tapcell also cuts the rows under the banks and their halos. The platform's distance of 25 um keeps every cell
# within 30 um of a tap along both wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $::env(TOP_BUILD)/2_1_floorplan.odb
