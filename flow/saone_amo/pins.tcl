# saone_amo pin placement

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
load_stage $::env(TOP_BUILD)/2_2_pdn.odb
set block [ord::get_db_block]

# Read the pin order
set edges {}
set file [open $::env(REPO_DIR)/flow/pins/saone_amo.pins]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^edge\s+(\w+)$} $line -> edge]} {
    dict set edges $edge {}
  } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend edges $edge "$name\[$bit\]"
    }
  } else {
    dict lappend edges $edge $line
  }
}
close $file

# Check that every port is listed exactly once
set listed [concat {*}[dict values $edges]]
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set unknown [lmap name $listed {if {$name in $ports} continue; set name}]
set missing [lmap name $ports {if {$name in $listed} continue; set name}]
if {[llength $unknown] || [llength $missing] || [llength $listed] != [llength [lsort -unique $listed]]} {
  error "pins: pin order does not match the ports (unknown: $unknown, missing: $missing)"
}

# Find the spine between the banks' pin edges
lassign [spine_span $block] spine_west spine_east

# Collect pin slots on M5 and M7
# Pins use every other track of each layer, and stay clear of the power straps, so each pin's wire can run
# straight into the spine. 1 um is kept clear at each end of the span.
set tech [[ord::get_db] getTech]
set slots {}
foreach layer {M5 M7} {
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set shadows {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        lappend shadows [expr {[ord::dbu_to_microns [$wire xMin]] - 1.5 * $width}] \
          [expr {[ord::dbu_to_microns [$wire xMax]] + 1.5 * $width}]
      }
    }
  }
  set tracks [lmap x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
    set x [ord::dbu_to_microns $x]
    if {$x < $spine_west + 1.0 || $x > $spine_east - 1.0} continue
    set x
  }]
  foreach x [lmap {even odd} $tracks {set even}] {
    set free 1
    foreach {low high} $shadows {
      if {$x > $low && $x < $high} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $x $layer $width]
    }
  }
}
set slots [lsort -real -index 0 $slots]

set most 0
dict for {edge names} $edges {
  set most [expr {max($most, [llength $names])}]
}
puts [format "saone_amo: %d pin slots between x %.3f and %.3f, %d pins on the busier edge" \
  [llength $slots] $spine_west $spine_east $most]
if {$most > [llength $slots]} {
  error "pins: the spine is too narrow for its pins"
}

# Place the pins
# Both edges start at the same slot, so that each pass-through bit enters and leaves at the same x.
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set pin_length 0.4
set first [expr {([llength $slots] - $most) / 2}]
dict for {edge names} $edges {
  if {$edge eq "south"} {
    set y [expr {$pin_length / 2}]
  } else {
    set y [expr {$die_top - $pin_length / 2}]
  }
  set index $first
  foreach name $names {
    lassign [lindex $slots $index] x layer width
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_length] \
      -force_to_die_boundary -placed_status
    incr index
  }
  set west [lindex $slots $first 0]
  set east [lindex $slots [expr {$index - 1}] 0]
  puts "saone_amo: [llength $names] pins on the $edge edge from x $west to $east"
}

write_db $::env(TOP_BUILD)/2_3_pins.odb
