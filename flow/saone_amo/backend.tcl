# saone_amo corner sessions and clock arrivals

# Read the libraries of each corner, a stage database, its parasitics if given, and the mode's constraints
# The parasitics come ahead of the constraints, because the port budgets are measured from the clock arrivals.
proc load_corners {design corners {mode func} {spef ""}} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $design
  source $::env(SET_RC_TCL)

  # Estimate clock wires on M5, where the spine's tree is routed, in place of the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  read_sdc $::env(REPO_DIR)/flow/constraints/saone_amo_$mode.sdc
}

# Arrival of the rising clock edge at a pin, in ps at one corner, midway between early and late as the port
# budgets take it
proc clock_arrival {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      lappend times [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Mean clock arrival over a list of pins at one corner, with the earliest and latest
proc arrival_spread {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {0 0 0 0}
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [lindex $times 0] [lindex $times end] [llength $times]]
}

# Clock insertion of the bank from its Liberty view, in ps, midway between the rising edge's early and late
# clock tree paths, or 0 if the view has none
proc bank_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set times {}
  foreach side {min max} {
    if {[regexp "${side}_clock_tree_path\\s*;\[^\}\]*?cell_rise\[^\}\]*?values\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> value]} {
      lappend times [expr {$value * $scale}]
    }
  }
  if {![llength $times]} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}
