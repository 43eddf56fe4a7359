# Faulty bank floorplan

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Unmirror the first mirrored macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "faults: [$inst getName] turned to R0"
    break
  }
}

# Move one pin to the north edge on M5
set die [$block getDieArea]
set x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {[$die yMax] - 48}]]
place_pin -pin_name req_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
puts "faults: req_valid moved to the north edge on M5"

write_db $::env(FAULT_OUTPUT)
