# amo_bank abstract and timing view

source flow/scripts/stage.tcl
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set folder $::env(STAGE_DIR)/abstract
file mkdir $folder

# Load one corner only
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output.
puts "views: $corner view from $source"
read_libraries [list $corner]
read_db $::env(STAGE_DIR)/$source.odb
source $::env(SET_RC_TCL)

# Read the constraints without the port drivers
# write_timing_model would count the driving cell of the clock port into
# every arc, and the top drives the bank's pins with its own cells.
set sdc_file [open $::env(SDC_FILE)]
set constraints [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $folder/amo_bank_views.sdc
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $constraints
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc

# Extract the routed bank, or estimate an earlier one
if {[string match 6_* $source]} {
  read_spef -corner $corner $::env(STAGE_DIR)/$source.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the views
# The source latency is left out, because the model adds it to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name amo_bank_$corner -cell_name amo_bank $folder/amo_bank_$corner.lib
puts "views: wrote $folder/amo_bank_$corner.lib"
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $folder/amo_bank.lef
  puts "views: wrote $folder/amo_bank.lef"
}
