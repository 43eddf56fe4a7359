# Stage helpers

proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach file $::env(LIB_FILES) {
    read_liberty $file
  }
}

# Restart from the database of an earlier stage, with timing loaded
proc open_stage {name} {
  puts "stage: reading $::env(STAGE_DIR)/$name.odb"
  read_libraries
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
