# amo_bank global placement

source flow/scripts/stage.tcl
open_stage 3_scan
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Remove the buffers from synthesis, so the timing-driven placer and the
# resizer buffer the placed nets instead
remove_buffers

# Give every constant its own tie cell
# Synthesis leaves one tie cell for all constants, and the write masks of the
# memories alone have 384 loads in the pin channels.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Find the pin channels
# The macros pair off west to east, and each pair shares the channel between
# its two macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set channel_boxes {}
foreach {left right} $macros {
  set channel_of($left) [llength $channel_boxes]
  set channel_of($right) [llength $channel_boxes]
  lappend channel_boxes [list [[$left getBBox] xMax] [[$right getBBox] xMin] \
    [expr {max([[$left getBBox] yMax], [[$right getBBox] yMax])}]]
}

# Collect the free sites at the mouth of each channel, top row first
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set channel 0
foreach box $channel_boxes {
  lassign $box channel_left channel_right channel_top
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $channel_left && [$row_box xMax] <= $channel_right && [$row_box yMax] <= $channel_top} {
      lappend rows [list [$row_box yMin] $row_box [$row getOrient]]
    }
  }
  set mouth($channel) {}
  foreach entry [lsort -integer -decreasing -index 0 $rows] {
    lassign $entry y row_box orientation
    set start [$row_box xMin]
    set end [$row_box xMax]
    foreach tap $taps {
      if {[$tap yMin] != [$row_box yMin] || [$tap xMax] <= $start || [$tap xMin] >= $end} continue
      if {[$tap xMin] - $start < $end - [$tap xMax]} {
        set start [$tap xMax]
      } else {
        set end [$tap xMin]
      }
    }
    lappend mouth($channel) [list $start $end $y $orientation]
  }
  incr channel
}

# Buffer shared memory inputs in each channel
# Write data, rows and enables that synthesis shares between memories would
# otherwise be driven from one channel into the next, across a macro that
# blocks M1 to M4. Each channel gets its own buffer, fixed at the mouth of the
# channel, so the shared net stays above the macro row.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}
set buffer_master [[ord::get_db] findMaster $::env(CHANNEL_BUFFER)]
set buffer_width [$buffer_master getWidth]
set split_nets 0
set channel_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      dict lappend loads $channel_of($inst) $iterm
    }
  }
  if {[dict size $loads] < 2} continue
  incr split_nets
  dict for {channel iterms} $loads {
    lassign [lindex $mouth($channel) 0] start end y orientation
    while {$end - $start < $buffer_width} {
      set mouth($channel) [lrange $mouth($channel) 1 end]
      if {[llength $mouth($channel)] == 0} {
        error "global_place: the mouth of channel $channel is full"
      }
      lassign [lindex $mouth($channel) 0] start end y orientation
    }
    lset mouth($channel) 0 0 [expr {$start + $buffer_width}]
    set name "channel${channel}_buffer_[llength $channel_buffers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set channel_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $channel_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $channel_net
    }
    $buffer setOrient $orientation
    $buffer setLocation $start $y
    $buffer setPlacementStatus FIRM
    lappend channel_buffers $name
  }
}
global_connect
set_dont_touch [get_cells $channel_buffers]
puts "global_place: $split_nets shared memory nets, [llength $channel_buffers] channel buffers"

# Place timing and routability driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch the chains by location
set stitch_script flow/scripts/scan_stitch.tcl
if {[file exists $stitch_script]} {
  set ::scan_chain_count [llength [get_ports scan_in*]]
  set ::scan_report_file $::env(STAGE_DIR)/3_scan_chains.rpt
  puts "scan: sourcing $stitch_script for $::scan_chain_count chains"
  source $stitch_script
} else {
  puts "scan: SKIPPED, $stitch_script is missing, so the chains stay unstitched"
}

save_stage 3_global_place
