# saone_amo faulty floorplan

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Turn u_bank1 upright, so that its pins face the die edge
set bank [$block findInst u_bank1]
$bank setPlacementStatus PLACED
$bank setOrient R0
puts "faults: u_bank1 turned to R0"

# Move one request pin to the west edge on M4
set die [$block getDieArea]
set y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
place_pin -pin_name req_valid -layer M4 -location [list 0 $y] -pin_size {0.096 0.024} -force_to_die_boundary
puts "faults: req_valid moved to the west edge on M4"

write_db $::env(FAULT_OUTPUT)
