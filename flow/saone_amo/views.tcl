# saone_amo abstract and timing view

set corner $::env(VIEW_CORNER)
set folder $::env(TOP_BUILD)/abstract
file mkdir $folder

# Load one corner only
# With several corners loaded, the fast view would get the slow corner's clock-to-output.
puts "views: $corner view from 6_final"
source $::env(PLATFORM_TCL)
suppress_message STA 1111
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(TOP_BUILD)/6_final.odb
source $::env(SET_RC_TCL)
read_spef -corner $corner $::env(TOP_BUILD)/6_final.spef

# Read the functional constraints without the port drivers
# write_timing_model would count the driving cell of the clock port into every arc, and the chip drives the
# top's pins with its own cells.
set sdc_file [open $::env(REPO_DIR)/flow/constraints/saone_amo_func.sdc]
set constraints [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $folder/saone_amo_views.sdc
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $constraints
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc

# Write the views
# The source latency is left out, because the model adds it to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name saone_amo_$corner -cell_name saone_amo $folder/saone_amo_$corner.lib
puts "views: wrote $folder/saone_amo_$corner.lib"
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $folder/saone_amo.lef
  puts "views: wrote $folder/saone_amo.lef"
}
