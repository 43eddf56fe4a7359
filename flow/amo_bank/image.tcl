# amo_bank placement picture

read_db $::env(IMAGE_DB)

# Drop the supply wiring from this session's copy, because the display
# controls that would hide it need the GUI
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -width 1200 $::env(IMAGE_FILE)
