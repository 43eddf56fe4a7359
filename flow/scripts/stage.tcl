# Stage helpers

# Read the Liberty of one corner, or of the corners named, each from its
# own list (SLOW_LIB_FILES for slow)
proc read_libraries {{corners {}}} {
  source $::env(PLATFORM_TCL)
  if {[llength $corners] == 0} {
    foreach file $::env(LIB_FILES) {
      read_liberty $file
    }
    return
  }
  # The fast corner's Liberty has a newer release than the slow one's, with
  # arcs that the other lacks, so their mismatch warnings are hidden.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# Restart from the database of an earlier stage, with timing loaded
proc open_stage {name {corners {}}} {
  puts "stage: reading $::env(STAGE_DIR)/$name.odb"
  read_libraries $corners
  read_db $::env(STAGE_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  puts "stage: wrote $::env(STAGE_DIR)/$name.odb"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}
