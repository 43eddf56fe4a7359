# amo_bank taps

source flow/scripts/stage.tcl
open_stage 2_floorplan

# Cut the rows around the macros and tap every row
# Rows beside the macros can be short, so each row also gets a tap at both
# ends as its end cap. A row narrower than MIN_ROW_WIDTH, such as a sliver
# between the macro row and the west edge, is removed instead, because it
# would only trap a few cells behind the macros.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -row_min_width $::env(MIN_ROW_WIDTH) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

save_stage 2_taps
