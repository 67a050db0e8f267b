# Abstract and one corner's timing view of the routed partition

source flow/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# The views are timed without the driving cells of the block's own SDC.
# write_timing_model would else count the clock port's driver into every
# arc, and the top's own tree then counts it a second time.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set sdc [open $views/$::env(DESIGN).views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $sdc

# The port delays of the SDC count from the built trees, and the views carry
# their latency.
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
set_design_context $views/$::env(DESIGN).views.sdc
set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
