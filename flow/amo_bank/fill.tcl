# amo_bank fill

source flow/scripts/stage.tcl
read_libraries
read_db $::env(STAGE_DIR)/5_3_eco.odb

# Fill every row, keeping the taps
# Plain fillers only, because decaps added after routing can break spacing to
# the wires. The list names the RVT fillers, and each gets its twin in every
# other flavour in use, since a row of LVT cells takes LVT fillers.
set fillers {}
foreach cell $::env(BANK_FILL_CELLS) {
  foreach flavor $::env(VT_LIST) {
    set twin [regsub {_R$} $cell "_[string index $flavor 0]"]
    if {$twin ni $fillers} {
      lappend fillers $twin
    }
  }
}
puts "fill: $fillers"
filler_placement $fillers
check_placement -verbose
global_connect

save_stage 5_4_fill
