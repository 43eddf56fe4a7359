# saone_amo bump map

read_db $::env(TOP_BUILD)/2_1_floorplan.odb
set die [[ord::get_db_block] getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Lay the bumps on a 25 um checkerboard around the die centre
# VDD and VSS alternate by column and by row, so each net has a bump every 50 um in both directions. The
# centre itself is left empty, which gives the two nets the same count on an odd number of columns and
# rows. Bumps closer than 8 um to the die edge are left out, and coordinates snap to the 4 nm grid of the M9
# straps.
set pitch 25.0
set file [open $::env(BUMP_FILE) w]
puts $file "net,layer,x_um,y_um"
set count [dict create VDD 0 VSS 0]
for {set column -10} {$column <= 10} {incr column} {
  set x [expr {$centre_x + $column * $pitch}]
  if {$x < 8.0 || $x > $width - 8.0} continue
  for {set row -10} {$row <= 10} {incr row} {
    set y [expr {$centre_y + $row * $pitch}]
    if {$y < 8.0 || $y > $height - 8.0 || ($column - $row) % 2 == 0} continue
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    puts $file [format "%s,M9,%.3f,%.3f" $net [expr {round($x / 0.004) * 0.004}] [expr {round($y / 0.004) * 0.004}]]
    dict incr count $net
  }
}
close $file
puts "saone_amo: wrote [dict get $count VDD] VDD and [dict get $count VSS] VSS bumps to $::env(BUMP_FILE)"
