# saone_amo power grid

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
load_stage $::env(TOP_BUILD)/2_1_floorplan.odb
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump map
# The bumps are the grid's sources. M9 straps run under every bump column, one net to a column.
set bumps {}
set file [open $::env(REPO_DIR)/flow/saone_amo/bumps.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] net layer x y
  lappend bumps [list $net $layer $x $y]
}
close $file
set vdd_columns [lsort -real -unique [lmap bump $bumps {if {[lindex $bump 0] ne "VDD"} continue; lindex $bump 2}]]
set vss_columns [lsort -real -unique [lmap bump $bumps {if {[lindex $bump 0] ne "VSS"} continue; lindex $bump 2}]]
set m9_pitch [expr {[lindex $vdd_columns 1] - [lindex $vdd_columns 0]}]
puts "saone_amo: [llength $bumps] bumps, M9 columns every $m9_pitch um for each net"

# Core grid
# M1 and M2 follow the rows. M5 (spine only, since the banks block it) and M6 carry the current across to the
# cells, and M7 to M9 form the mesh under the bumps. M8 and M9 carry nothing but power.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m9_width 1.6
set m9_offset [expr {[lindex $vdd_columns 0] - $core_x}]
set m9_spacing [expr {[lindex $vss_columns 0] - [lindex $vdd_columns 0] - $m9_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V6 and V8 cuts apart, because pdngen's default arrays break the deck's via spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# Each bank brings its supply as M5 straps, and the top's M6 straps cross them.
define_pdn_grid -name bank -macro -cells amo_bank -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check that every bump lands on an M9 strap of its own net
set misses 0
foreach bump $bumps {
  lassign $bump net layer x y
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      set xmin [ord::dbu_to_microns [$wire xMin]]
      set xmax [ord::dbu_to_microns [$wire xMax]]
      set ymin [ord::dbu_to_microns [$wire yMin]]
      set ymax [ord::dbu_to_microns [$wire yMax]]
      if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
        set found 1
      }
    }
  }
  if {!$found} {
    puts "saone_amo: bump $net at ($x, $y) is on no $layer strap of $net"
    incr misses
  }
}
if {$misses} {
  error "pdn: $misses bumps off their straps, the bump map does not match this die"
}
puts "saone_amo: every bump lands on an M9 strap of its net"

write_db $::env(TOP_BUILD)/2_2_pdn.odb
