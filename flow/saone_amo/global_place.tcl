# saone_amo global placement

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
load_stage $::env(TOP_BUILD)/3_1_scan.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Give every constant its own tie cell
# Synthesis leaves one tie cell for all constants, which would otherwise be pulled across the die.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Find the spine, inside the banks' halos
set halo 1.08
lassign [spine_span $block] spine_west spine_east
set spine_west [expr {$spine_west + $halo}]
set spine_east [expr {$spine_east - $halo}]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Lay out a pass-through station under its own pins
# The bus's bits run straight from the south pins to the north pins, so every station flop is placed in a
# column above or below its pin, the columns packed into the bus's two pin groups. The widest gap between
# consecutive pins is the split between the groups, where the request and response pins sit.
proc place_station {station pin_prefix edge} {
  global block spine_west spine_east core_bottom core_top
  set site 0.054
  set row_height 0.27
  set column_pitch 1.62

  set members {}
  foreach inst [$block getInsts] {
    if {![regexp "^$station\\.(data|side)_out\\\\?\\\[(\\d+)" [$inst getName] -> kind bit]} continue
    set pin [$block findBTerm "${pin_prefix}_$kind\[$bit\]"]
    lassign [$pin getFirstPinLocation] found x y
    lappend members [list [ord::dbu_to_microns $x] $inst]
  }
  set members [lsort -real -index 0 $members]
  set first_x [lindex $members 0 0]
  set last_x [lindex $members end 0]
  set widest_gap 0.0
  for {set index 1} {$index < [llength $members]} {incr index} {
    set gap [expr {[lindex $members $index 0] - [lindex $members [expr {$index - 1}] 0]}]
    set widest_gap [expr {max($widest_gap, $gap)}]
  }
  set rows [expr {int(ceil([llength $members] * $column_pitch / ($last_x - $first_x - $widest_gap)))}]

  set column_x [expr {$spine_west - $column_pitch}]
  for {set start 0} {$start < [llength $members]} {incr start $rows} {
    set column [lrange $members $start [expr {$start + $rows - 1}]]
    set mean [expr {([lindex $column 0 0] + [lindex $column end 0]) / 2 - $column_pitch / 2}]
    set column_x [expr {max($mean, $column_x + $column_pitch)}]
    set column_x [expr {min($column_x, $spine_east - $column_pitch)}]
    set x [expr {round($column_x / $site) * $site}]
    set row 0
    foreach member $column {
      if {$edge eq "south"} {
        set y [expr {$core_bottom + $row * $row_height}]
      } else {
        set y [expr {$core_top - ($row + 1) * $row_height}]
      }
      set inst [lindex $member 1]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM
      incr row
    }
  }
  puts [format "saone_amo: %s placed as %d flops in %d rows at the %s edge" $station [llength $members] $rows $edge]
}

# Lay out a unit's flops as a block at the die centre, in name order so that each bus stays together
proc place_centre {prefixes} {
  global block spine_west spine_east core_bottom core_top
  set site 0.054
  set row_height 0.27
  set column_pitch 2.16

  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        lappend members [list [$inst getName] $inst]
      }
    }
  }
  set members [lsort -dictionary -index 0 $members]
  set columns [expr {int(0.9 * ($spine_east - $spine_west) / $column_pitch)}]
  set rows [expr {([llength $members] + $columns - 1) / $columns}]
  set left [expr {($spine_west + $spine_east - $columns * $column_pitch) / 2}]
  set bottom [expr {$core_bottom + round(($core_top - $core_bottom - $rows * $row_height) / 2 / $row_height) * $row_height}]

  set index 0
  foreach member $members {
    set x [expr {round(($left + ($index % $columns) * $column_pitch) / $site) * $site}]
    set y [expr {$bottom + ($index / $columns) * $row_height}]
    set inst [lindex $member 1]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "saone_amo: %s placed as %d flops in %d rows at the die centre" [join $prefixes ", "] \
    [llength $members] $rows]
}

# Pin the flops that must not drift while the rest is placed
# Pass-through station 1 sits at the south end and station 2 at the north end, so the bus crosses the die once.
# The broadcast register and the merges meet the banks' request, response and wake pins at the die centre.
# The flops are pinned rather than guided by regions, because global placement counts every fixed cell of the
# die into each region and diverged on them (GPL-0305).
set pinned {u_passthrough_south u_passthrough_north u_broadcast u_rsp_merge u_wake_merge}
place_station u_passthrough_south hif_s south
place_station u_passthrough_north hif_n north
place_centre {u_broadcast u_rsp_merge u_wake_merge}

# Place timing and routability driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Release the pinned flops, so that detailed placement legalizes them with the rest
foreach inst [$block getInsts] {
  foreach prefix $pinned {
    if {[string match $prefix.* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Stitch the spine's chains by clock gate and location
# The banks' chains take the first scan ports, so the spine's start behind them (28 chains from port 64).
set bank_chains [llength [lsearch -all [lmap pin [[[$block findInst u_bank0] getMaster] getMTerms] {$pin getName}] scan_in*]]
set stitch_script $::env(REPO_DIR)/flow/scripts/scan_stitch.tcl
set ::scan_first_chain [expr {4 * $bank_chains}]
set ::scan_chain_count [expr {[llength [get_ports scan_in*]] - $::scan_first_chain}]
set ::scan_report_file $::env(TOP_BUILD)/reports/3_scan_chains.rpt
set ::scan_group_by_gate 1
puts "saone_amo: sourcing $stitch_script for $::scan_chain_count chains from scan port $::scan_first_chain"
source $stitch_script

write_db $::env(TOP_BUILD)/3_2_gplace.odb
