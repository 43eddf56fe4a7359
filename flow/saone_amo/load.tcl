# saone_amo session setup

# Read the libraries, a netlist or a stage database, the mode's constraints and the wire model
proc load_stage {design {mode func}} {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }

  if {[file extension $design] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $design
  }

  read_sdc $::env(REPO_DIR)/flow/constraints/saone_amo_$mode.sdc
  source $::env(SET_RC_TCL)
}

# Return the x span between the banks' pin edges, in microns
proc spine_span {block} {
  set west 0
  set east [ord::dbu_to_microns [[$block getDieArea] xMax]]
  foreach name {u_bank0 u_bank2} {
    set west [expr {max($west, [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMax]])}]
  }
  foreach name {u_bank1 u_bank3} {
    set east [expr {min($east, [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]])}]
  }
  return [list $west $east]
}
