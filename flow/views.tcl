# Abstract and one corner's timing view of the placed partition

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

read_db $::env(RESULTS_DIR)/7_detail_place.odb
set_design_context $views/$::env(DESIGN).views.sdc
set_layers
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
