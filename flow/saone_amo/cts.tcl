# saone_amo clock tree

source $::env(REPO_DIR)/flow/saone_amo/backend.tcl
set corners $::env(REPAIR_CORNERS)
load_corners $::env(TOP_BUILD)/3_3_place.odb $corners
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Find the spine's registers at the bank pins
# They launch onto a bank input or capture a bank output within the cycle. The scan and clock pins are
# left out, because scan passes straight to the top's ports.
set bank_inputs {}
set bank_outputs {}
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_bank$index] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(clk|scan_)} $name]} continue
    if {[$iterm isOutputSignal]} {
      lappend bank_outputs [$iterm getName]
    } else {
      lappend bank_inputs [$iterm getName]
    }
  }
}
set interface_clock_pins {}
foreach pin [get_fanin -to [get_pins $bank_inputs] -startpoints_only -flat] {
  set inst [$pin instance]
  if {[llength [get_pins -quiet [get_full_name $inst]/CLK]]} {
    lappend interface_clock_pins [get_full_name $inst]/CLK
  }
}
foreach pin [get_fanout -from [get_pins $bank_outputs] -endpoints_only -flat] {
  set inst [$pin instance]
  if {![string match ICG* [get_property $inst ref_name]] && [llength [get_pins -quiet [get_full_name $inst]/CLK]]} {
    lappend interface_clock_pins [get_full_name $inst]/CLK
  }
}
set interface_clock_pins [lsort -unique $interface_clock_pins]
puts "cts: [llength $interface_clock_pins] spine registers at the bank pins"

# Read the bank's clock insertion
# The Liberty view's clock tree path gives it. BANK_CLOCK_INSERTION overrides it for a view written without one.
if {$::env(BANK_CLOCK_INSERTION) ne ""} {
  set insertion $::env(BANK_CLOCK_INSERTION)
  puts [format "cts: bank clock insertion %.1f ps at slow, from BANK_CLOCK_INSERTION" $insertion]
} else {
  set insertion [bank_insertion [lindex $::env(SLOW_LIB_FILES) [lsearch -glob $::env(SLOW_LIB_FILES) *amo_bank*]]]
  puts [format "cts: bank clock insertion %.1f ps at slow, from its Liberty view" $insertion]
}

# Take the banks off the clock
# The tree builder would put them on a macro tree of its own. Each bank is hung back on the register tree
# once that is built, early by its own insertion.
set bank_clock_pins {}
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_bank$index] findITerm clk]
  set clock_net [$iterm getNet]
  $iterm disconnect
  lappend bank_clock_pins $iterm
}
puts "cts: [llength $bank_clock_pins] bank clock pins taken off [$clock_net getName]"

# Give the south station a clock net of its own
# Its flops capture the pass-through inputs, whose minimum delay is 0 against the mean arrival, and they feed
# only the north station a die height away. Clocking them early meets hold at the pins without delay chains,
# and the 550 ps input budget leaves room for it. The tree builder gives the net a subtree behind its root
# buffer, which is hung on the register tree once that is built, early by STATION_CLOCK_EARLY.
set station_pins {}
set station_x 0
set station_y 0
foreach inst [$block getInsts] {
  if {![string match u_passthrough_south.* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  lappend station_pins $iterm
  lassign [$inst getLocation] x y
  set station_x [expr {$station_x + $x}]
  set station_y [expr {$station_y + $y}]
}
set station_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(STATION_CLOCK_BUFFER)] station_clock_root]
set station_net [odb::dbNet_create $block station_clock]
$station_net setSigType CLOCK
[$station_buffer findITerm Y] connect $station_net
[$station_buffer findITerm A] connect $clock_net
foreach iterm $station_pins {
  $iterm disconnect
  $iterm connect $station_net
}
$station_buffer setLocation [expr {$station_x / [llength $station_pins]}] [expr {$station_y / [llength $station_pins]}]
$station_buffer setPlacementStatus PLACED
global_connect
detailed_placement
puts "cts: [llength $station_pins] south station flops on station_clock"

# Build the register trees of clk and pclk
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the tree nets of clk with their arrivals at the slow corner
# The buffers that drive a bank or the station are hung by this stage and are no part of the tree.
proc collect_tree_nets {clock_net} {
  sta::worst_slack_cmd max
  set found {}
  set waiting [list $clock_net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[regexp {^(station_clock_root|bank_clock_buffer_)} [$inst getName]]} continue
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      set arrival [clock_arrival [$output getName] slow]
      if {$arrival ne ""} {
        lassign [$inst getLocation] driver_x driver_y
        lappend found [list $next $arrival $driver_x $driver_y]
      }
      lappend waiting $next
    }
  }
  return $found
}

# Give a bank clock pin its own buffer beside it
proc bank_buffer {pin name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  return $buffer
}

# Move a buffer's input to one tree net and return the arrival that it sets, from the command given
proc hang_buffer {buffer tree_net measure} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tree_net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [{*}$measure]
}

# Mean arrival over the station's clock pins at the slow corner
proc station_mean {pins} {
  return [lindex [arrival_spread $pins slow] 0]
}

# Hang a buffer on the tree net that brings its arrival closest to the target
# The tree nets are ranked by their arrival with the wire to the buffer and the buffer's own share, which is
# learnt from each try. Return the net, the arrival and its distance from the target.
proc hang_on_tree {buffer measure target} {
  global tree_nets
  lassign [$buffer getLocation] x y
  set buffer_delay $::env(BANK_CLOCK_BUFFER_DELAY)
  set tried {}
  set best ""
  for {set try 0} {$try < $::env(BANK_CLOCK_TRIES)} {incr try} {
    set ranked {}
    foreach entry $tree_nets {
      lassign $entry tree_net net_arrival driver_x driver_y
      if {$tree_net in $tried} continue
      set wire [expr {$::env(BANK_CLOCK_WIRE_DELAY) * [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]}]
      lappend ranked [list $tree_net [expr {abs($net_arrival + $wire + $buffer_delay - $target)}] $net_arrival $wire]
    }
    lassign [lindex [lsort -real -index 1 $ranked] 0] tree_net - net_arrival wire
    lappend tried $tree_net
    set arrival [hang_buffer $buffer $tree_net $measure]
    set buffer_delay [expr {$arrival - $net_arrival - $wire}]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 2]} {
      set best [list $tree_net $arrival $error]
    }
    if {$error <= $::env(BANK_CLOCK_TOLERANCE)} break
  }

  # Reconnect the best net unless the buffer is on it already, since OpenSTA then loses the pin's arrival
  lassign $best tree_net arrival
  if {[[$buffer findITerm A] getNet] ne $tree_net} {
    set arrival [hang_buffer $buffer $tree_net $measure]
  }
  return [list $tree_net $arrival [expr {abs($arrival - $target)}]]
}

# Hang the south station early
# It goes first, because the load that it adds to the tree moves the arrivals that the banks are matched to.
set tree_nets [collect_tree_nets $clock_net]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set name [get_full_name $pin]
  if {![string match u_bank* $name] && ![string match u_passthrough_south.* $name]} {
    lappend register_pins $name
  }
}
lassign [arrival_spread $register_pins slow] register_mean
set station_names [lmap iterm $station_pins {$iterm getName}]
set station_target [expr {$register_mean - $::env(STATION_CLOCK_EARLY)}]
lassign [hang_on_tree $station_buffer [list station_mean $station_names] $station_target] tree_net arrival
puts [format "cts: south station on %s at %.1f ps, %.1f ps before the other registers' mean of %.1f ps" \
  [$tree_net getName] $arrival [expr {$register_mean - $arrival}] $register_mean]

# Give each bank clock pin its buffer in the spine beside the pin
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
set bank_buffers {}
foreach iterm $bank_clock_pins {
  set bank [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$bank getBBox]
  if {$pin_x <= [$box xMin] + [$box getDX] / 2} {
    set x [expr {(($pin_x - [ord::microns_to_dbu 2.0]) / $site) * $site}]
  } else {
    set x [expr {(($pin_x + [ord::microns_to_dbu 1.2]) / $site) * $site}]
  }
  set y [expr {($pin_y / $row) * $row}]
  lappend bank_buffers [bank_buffer $iterm "bank_clock_buffer_[string range [$bank getName] end end]" $x $y]
}

# Hang each bank on the tree, twice
# The banks' own buffers load the nets that they hang on and move the spine's registers, so the second round
# matches the banks to the arrivals that the first one left.
foreach round {1 2} {
  set tree_nets [collect_tree_nets $clock_net]
  lassign [arrival_spread $interface_clock_pins slow] interface_mean
  set target [expr {$interface_mean - $insertion}]
  puts [format "cts: round %d, %d tree nets, spine registers at the bank pins at %.1f ps, bank clock pin target %.1f ps" \
    $round [llength $tree_nets] $interface_mean $target]
  foreach iterm $bank_clock_pins buffer $bank_buffers {
    lassign [hang_on_tree $buffer [list clock_arrival [$iterm getName] slow] $target] tree_net arrival
    puts [format "cts: %s clk on %s at %.1f ps, its port registers %.1f ps from the spine's" [[$iterm getInst] getName] \
      [$tree_net getName] $arrival [expr {$arrival + $insertion - $interface_mean}]]
  }
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

write_db $::env(TOP_BUILD)/4_1_cts.odb

# Report the trees at each corner
# Skew is over the spine's register clock pins of each clock, without the banks' clock pins. Port registers
# are held to 50 ps of the mean at sign-off, and the bank's port registers to 30 ps of the spine's registers
# at the bank pins.
set report $::env(TOP_BUILD)/reports/4_cts_clock.rpt
set file [open $report w]
foreach corner $corners {
  foreach clock {clk pclk} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      if {![string match u_bank* [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
    lassign [arrival_spread $pins $corner] mean earliest latest count
    set line [format "cts: %s %s %d registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner $clock $count \
      $earliest $latest $mean [expr {$latest - $earliest}]]
    puts $line
    puts $file $line
  }
  lassign [arrival_spread $interface_clock_pins $corner] interface_mean earliest latest count
  set line [format "cts: %s %d spine registers at the bank pins %.1f to %.1f ps, mean %.1f ps" $corner $count \
    $earliest $latest $interface_mean]
  puts $line
  puts $file $line
  set corner_lib [lindex $::env([string toupper $corner]_LIB_FILES) \
    [lsearch -glob $::env([string toupper $corner]_LIB_FILES) *amo_bank*]]
  set corner_insertion [expr {$::env(BANK_CLOCK_INSERTION) ne "" ? $insertion : [bank_insertion $corner_lib]}]
  foreach iterm $bank_clock_pins {
    set arrival [clock_arrival [$iterm getName] $corner]
    set line [format "cts: %s %s clk at %.1f ps, port registers at %.1f ps, %.1f ps from the spine's" \
      $corner [[$iterm getInst] getName] $arrival [expr {$arrival + $corner_insertion}] \
      [expr {$arrival + $corner_insertion - $interface_mean}]]
    puts $line
    puts $file $line
  }
  lassign [arrival_spread $station_names $corner] station_at earliest latest
  set line [format "cts: %s south station %.1f to %.1f ps, mean %.1f ps" $corner $earliest $latest $station_at]
  puts $line
  puts $file $line
}
close $file
