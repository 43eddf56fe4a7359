# saone_amo memory BIST mode, in ps and fF

# BIST runs at the functional clocks, with scan_en low. The BIST sequencer's start, stop and done paths are
# ordinary register paths that func times too, because case analysis can't hold the sequencer's state
# registers. Inside each bank the memory inputs pass the BIST mux in both modes, so the bank's Liberty model
# is the same. This mode is therefore the functional constraint set, kept apart so that BIST closes as its
# own mode at sign-off.
source [file join [file dirname [info script]] saone_amo_func.sdc]
