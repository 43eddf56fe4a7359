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

# Give each pass-through station a clock net of its own
# The tree builder gives the net a subtree behind its root buffer, which is hung on the register tree once
# that is built.
proc station_clock {prefix clock_net} {
  set block [ord::get_db_block]
  set pins {}
  set x 0
  set y 0
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    lappend pins $iterm
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set name [string map {u_passthrough_ {}} $prefix]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(STATION_CLOCK_BUFFER)] ${name}_station_clock_root]
  set net [odb::dbNet_create $block ${name}_station_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [llength $pins] $name station flops on [$net getName]"
  return [list $buffer [lmap iterm $pins {$iterm getName}]]
}

# The south station captures the pass-through inputs, whose minimum delay is 0 against the mean arrival, and
# feeds only the north station a die height away. Clocking it early meets hold at the pins without delay
# chains, and the 550 ps input budget leaves room for it.
lassign [station_clock u_passthrough_south $clock_net] south_buffer south_names

# The north station sits at the far end of the trunk, where the tree's own leaves arrive about 30 ps after
# the spine's mean, and its 544 flops are half of the port registers. Its own net is hung at the mean.
lassign [station_clock u_passthrough_north $clock_net] north_buffer north_names
global_connect
detailed_placement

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
      if {[regexp {^(\w+_station_clock_root|bank_clock_buffer_)} [$inst getName]]} continue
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

# Mean arrival over a list of clock pins at the slow corner
proc pins_mean {pins} {
  return [lindex [arrival_spread $pins slow] 0]
}

# Hang a buffer on the tree net that brings its arrival closest to the target
# The tree nets are ranked by their arrival with the wire to the buffer and the buffer's own share, which is
# learnt from each try. Nets driven farther than the reach (um) and the buffer's own net are passed over.
# Return the net, the arrival and its distance from the target.
proc hang_on_tree {buffer measure target {reach ""}} {
  global tree_nets
  lassign [$buffer getLocation] x y
  set buffer_delay $::env(BANK_CLOCK_BUFFER_DELAY)
  set tried {}
  set best ""
  for {set try 0} {$try < $::env(BANK_CLOCK_TRIES)} {incr try} {
    set ranked {}
    foreach entry $tree_nets {
      lassign $entry tree_net net_arrival driver_x driver_y
      if {$tree_net in $tried || $tree_net eq [[$buffer findITerm Y] getNet]} continue
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$reach ne "" && $distance > $reach} continue
      set wire [expr {$::env(BANK_CLOCK_WIRE_DELAY) * $distance}]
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

# Mean arrival of the spine's registers of clk, without those whose names match the pattern
proc register_mean {pattern} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {![regexp $pattern $name]} {
      lappend pins $name
    }
  }
  return [lindex [arrival_spread $pins slow] 0]
}

# Hang the stations
# They go first, because the load that they add to the tree moves the arrivals that the banks are matched to.
foreach station {south north} {
  set tree_nets [collect_tree_nets $clock_net]
  set mean [register_mean {^(u_bank|u_passthrough_)}]
  set early $::env([string toupper $station]_STATION_CLOCK_EARLY)
  lassign [hang_on_tree [set ${station}_buffer] [list pins_mean [set ${station}_names]] [expr {$mean - $early}]] \
    tree_net arrival
  puts [format "cts: %s station on %s at %.1f ps, %.1f ps before the other registers' mean of %.1f ps" \
    $station [$tree_net getName] $arrival [expr {$mean - $arrival}] $mean]
}

# Find the leaf buffers of the port registers
# These are the spine's registers behind a port, on the tree's own leaves. The stations have their own
# nets, and registers behind a clock gate are left where they are.
# The scan ports count, since their chains' ends have budgets in func and bist as well.
set port_instances {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set port_instances [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_instances [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
}
set tree_nets [collect_tree_nets $clock_net]
set leaf_nets [lmap entry $tree_nets {lindex $entry 0}]
set port_leaves {}
dict for {name inst} $port_instances {
  if {[regexp {^(u_bank|u_passthrough_)} $name]} continue
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] ni $leaf_nets} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  dict lappend port_leaves [[$driver getInst] getName] [$iterm getName]
}
puts "cts: [dict size $port_leaves] leaf buffers drive port registers"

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

# Bring the late leaves of the port registers to the mean
# Sign-off holds the port registers to 50 ps of the mean arrival over the spine's registers. A leaf whose
# latest port register is more than PORT_CLOCK_TOLERANCE after that mean is hung on a tree net within
# PORT_CLOCK_REACH that brings its port registers to the mean.
proc hang_port_leaves {port_leaves clock_net} {
  global tree_nets
  set block [ord::get_db_block]
  dict for {leaf pins} $port_leaves {
    set mean [register_mean {^u_bank}]
    lassign [arrival_spread $pins slow] - - latest
    if {$latest <= $mean + $::env(PORT_CLOCK_TOLERANCE)} continue
    set tree_nets [collect_tree_nets $clock_net]
    lassign [hang_on_tree [$block findInst $leaf] [list pins_mean $pins] $mean $::env(PORT_CLOCK_REACH)] tree_net
    lassign [arrival_spread $pins slow] - - moved
    puts [format "cts: %s on %s, its latest port register from %.1f to %.1f ps after the mean of %.1f ps" \
      $leaf [$tree_net getName] [expr {$latest - $mean}] [expr {$moved - $mean}] $mean]
  }
}

# Hang each bank on the tree, twice
# The banks' own buffers load the nets that they hang on and move the spine's registers, so the second round
# matches the banks to the arrivals that the first one left. The port registers' leaves are moved between
# the rounds, once the banks' load is on the tree.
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
  if {$round == 1} {
    hang_port_leaves $port_leaves $clock_net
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
set clk_pins [lsort [lmap pin [all_registers -edge_triggered -clock_pins -clock clk] {get_full_name $pin}]]
set port_clock_pins {}
foreach name [dict keys $port_instances] {
  if {![regexp {^(u_bank|u_passthrough_south)} $name] && [lsearch -sorted $clk_pins $name/CLK] >= 0} {
    lappend port_clock_pins $name/CLK
  }
}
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
    if {$clock eq "clk"} {
      set mean_clk $mean
    }
    set line [format "cts: %s %s %d registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner $clock $count \
      $earliest $latest $mean [expr {$latest - $earliest}]]
    puts $line
    puts $file $line
  }
  lassign [arrival_spread $port_clock_pins $corner] - earliest latest count
  set line [format "cts: %s %d port registers %.1f to %.1f ps from the clk mean" $corner $count \
    [expr {$earliest - $mean_clk}] [expr {$latest - $mean_clk}]]
  puts $line
  puts $file $line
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
  foreach station {south north} {
    lassign [arrival_spread [set ${station}_names] $corner] station_at earliest latest
    set line [format "cts: %s %s station %.1f to %.1f ps, mean %.1f ps" $corner $station $earliest $latest $station_at]
    puts $line
    puts $file $line
  }
}
close $file
