# Flat timing of saone_amo

set mode $::env(FLAT_MODE)
set label $::env(FLAT_LABEL)
set corner $::env(FLAT_CORNER)
set result_file $::env(FLAT_RESULT)
set report_folder $::env(FLAT_REPORTS)
file mkdir $report_folder

# Write the verdict line that the wrapper collects, and stop
proc finish {verdict detail} {
  global label corner result_file
  set handle [open $result_file w]
  puts $handle [list $label $corner $verdict $detail]
  close $handle
  if {[llength $detail] == 8} {
    puts "flat $label $corner: $verdict"
  } else {
    puts "flat $label $corner: $verdict, $detail"
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Stop at a missing input
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) $::env(FLAT_SDC)]
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF)
}
foreach path $inputs {
  if {![file isfile $path]} {
    finish FAIL "missing $path"
  }
}

# Read the cells of the corner and the memories
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
puts "flat $label $corner: reading the $process Liberty files"
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]]
    if {![llength $found]} {
      finish FAIL "no $group $flavour $process Liberty in $kit"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeregfile_64x64.lib

# Link the top with the bank's netlist in all four places
puts "flat $label $corner: linking $::env(FLAT_TOP_NETLIST) with $::env(FLAT_BANK_NETLIST)"
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design saone_amo

# Refuse instances left without a cell, which would hide their paths
# Taps, fillers and decaps have no Liberty and no signal pins, so they may stay.
set unlinked {}
set leaves [sta::network_leaf_instances]
foreach instance $leaves {
  set cell_name [get_name [$instance cell]]
  if {[$instance liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]} {
    lappend unlinked "[get_full_name $instance] ($cell_name)"
  }
}
if {[llength $unlinked]} {
  finish FAIL "[llength $unlinked] instances without a Liberty cell, first [lindex $unlinked 0]"
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
  if {[get_cells -quiet $bank] eq "" || [get_property [get_cells $bank] is_hierarchical] != 1} {
    finish FAIL "$bank is not linked to the bank's netlist"
  }
}
puts "flat $label $corner: [llength $leaves] cells"

# Annotate the wires of both levels
if {$::env(FLAT_TOP_SPEF) eq "none"} {
  set conditions "no wire parasitics"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
  set conditions "parasitics from both levels"

  # Refuse a net with loads that no SPEF covers, since it would be timed as a bare pin load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    finish FAIL "$partial nets partly without parasitics, is a bank's SPEF missing?"
  }
  if {[llength $bare]} {
    finish FAIL "[llength $bare] loaded nets without parasitics, first [lindex $bare 0]"
  }
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  append conditions ", propagated clocks"
} else {
  append conditions ", ideal clocks"
}
if {$::env(FLAT_CLOCKS) ne "propagated" || $::env(FLAT_TOP_SPEF) eq "none"} {
  append conditions ", not a sign-off figure"
}
puts "flat $label $corner: $conditions"

# Apply the top's constraints with the clock tree as built
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
source $::env(FLAT_SDC)

# Convert a time from the timer to ps with one decimal
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Whole design
puts "flat $label $corner: timing"
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_folder/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_folder/hold.rpt

# Worst slack through a set of bank pins, or an empty string with no path
proc worst_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [ps [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Bank boundaries, into the input registers and out of the output registers
set boundary {}
foreach bank $banks {
  set inputs [get_pins -quiet $bank/* -filter "direction == input && name != clk"]
  set outputs [get_pins -quiet $bank/* -filter "direction == output"]
  set slacks {}
  foreach {pins side} [list $inputs max $outputs max $inputs min $outputs min] {
    lappend slacks [worst_through $pins $side]
  }
  lappend boundary [list $bank {*}$slacks]
  report_checks -through $inputs -path_delay max -digits 1 > $report_folder/${bank}_in_setup.rpt
  report_checks -through $outputs -path_delay max -digits 1 > $report_folder/${bank}_out_setup.rpt
}

# Clock arrival at the bank interface
# In the functional mode, the mean arrival at each bank's port registers is held to FLAT_INTERFACE_LIMIT_PS of
# the mean over the spine's registers at the bank pins. Scan and clock pins are left out, as in the tree's own
# report, and clock gates are no port registers.
proc clock_pins_of {pins inside} {
  set clock_pins {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[string match u_bank* $name] != $inside} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin ne "" && ![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend clock_pins $name/CLK
    }
  }
  return [lsort -unique $clock_pins]
}

proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [sta::time_sta_ui [[$paths next] arrival]]
      }
      $paths finish
    }
    if {![llength $times]} {
      finish FAIL "no clock arrival at $name"
    }
    set total [expr {$total + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
  return [expr {$total / [llength $names]}]
}

set interface none
if {$mode eq "func"} {
  set interface {}
  set limit $::env(FLAT_INTERFACE_LIMIT_PS)
  set spine_pins {}
  set bank_pins [dict create]
  foreach bank $banks {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -quiet $bank/*] {
      if {[regexp {/(clk|scan_)} [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set sources [get_fanin -to $inputs -startpoints_only -flat]
    set loads [get_fanout -from $outputs -endpoints_only -flat]
    lappend spine_pins {*}[clock_pins_of [concat $sources $loads] 0]
    set sources [get_fanin -to $outputs -startpoints_only -flat]
    set loads [get_fanout -from $inputs -endpoints_only -flat]
    dict set bank_pins $bank [lsearch -all -inline -glob [clock_pins_of [concat $sources $loads] 1] $bank/*]
  }
  set spine_pins [lsort -unique $spine_pins]
  if {![llength $spine_pins]} {
    finish FAIL "no spine register at the bank pins"
  }
  set spine_mean [mean_arrival $spine_pins]
  puts [format "flat %s %s: %d spine registers at the bank pins, mean clock arrival %.1f ps" $label $corner \
    [llength $spine_pins] $spine_mean]
  foreach bank $banks {
    set pins [dict get $bank_pins $bank]
    if {![llength $pins]} {
      finish FAIL "no port register found in $bank"
    }
    set offset [expr {[mean_arrival $pins] - $spine_mean}]
    puts [format "flat %s %s: %s %d port registers, %.1f ps from the spine's" $label $corner $bank [llength $pins] $offset]
    lappend interface [list $bank [format %.1f $offset] [expr {abs($offset) <= $limit ? "within" : "over"}]]
  }
}

# Clock pin slew
# Sign-off holds the clock pins of both levels to its limit at the typical corner only, and the plan holds them
# to the same limit at every corner. Every clock pin of a flop, clock gate or memory is read here, and the
# clock gates are added by name, since their clock pins are not register clocks to the timer.
set slew_limit $::env(FLAT_CLOCK_SLEW_LIMIT_PS)
set clock_pins [get_pins -hierarchical * -filter "is_register_clock == 1"]
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend clock_pins [get_pins [get_full_name $gate]/CLK]
}
set worst_slew 0.0
set worst_slew_pin none
set worst_bank_slew 0.0
set slew_over 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {[string match u_bank* [get_full_name $pin]] && $slew > $worst_bank_slew} {
    set worst_bank_slew $slew
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [string map {"\\" "" "{" "" "}" "" " " ""} [get_full_name $pin]]
  }
  if {$slew > $slew_limit} {
    incr slew_over
  }
}
if {![llength $clock_pins]} {
  finish FAIL "no clock pin found"
}
set clock_slew [list [format %.1f $worst_slew] $worst_slew_pin $slew_over [llength $clock_pins] \
  [format %.1f $worst_bank_slew] $slew_limit]
puts [format "flat %s %s: %d clock pins, worst slew %.1f ps at %s, %.1f ps in the banks, %d over %s ps" $label \
  $corner [llength $clock_pins] $worst_slew $worst_slew_pin $worst_bank_slew $slew_over $slew_limit]

# Judge every slack and the clock slew
set failed 0
foreach value [list $setup_wns $hold_wns] {
  if {$value ne "" && $value < 0} {
    set failed 1
  }
}
foreach row $boundary {
  foreach value [lrange $row 1 end] {
    if {$value eq ""} {
      finish FAIL "[lindex $row 0] has a boundary with no timed path"
    }
    if {$value < 0} {
      set failed 1
    }
  }
}
foreach row $interface {
  if {[lindex $row 2] eq "over"} {
    set failed 1
  }
}
if {$slew_over} {
  set failed 1
}
set detail [list $setup_wns $setup_tns $hold_wns $hold_tns $boundary $conditions $interface $clock_slew]
finish [expr {$failed ? "FAIL" : "PASS"}] $detail
