# amo_bank extraction

source flow/scripts/stage.tcl
read_libraries
read_db $::env(STAGE_DIR)/$::env(EXTRACT_SOURCE).odb
source $::env(SET_RC_TCL)

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so a
# session that routes again must read this SPEF instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/$::env(EXTRACT_SOURCE).spef
puts "route: wrote $::env(STAGE_DIR)/$::env(EXTRACT_SOURCE).spef"
