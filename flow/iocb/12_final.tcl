# Fill, final database and GDS with the partitions merged
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
load_stage 11_2_clean

filler_placement $fill_cells
global_connect
check_placement

# Final timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 12_final
report_clock_properties

save_stage 12_final
write_verilog $build/12_final.v
write_spef $build/12_final.spef

# GDS
# The partition's own GDS stands in for its abstract. The kit's SRAM has no
# layout, so it stays an empty cell, as sign-off takes a kit macro.
set cell_gds [lmap vt {L R SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
write_gds -tech $platform/KLayout/asap7.lyt -cells [concat $cell_gds [list $partition_gds]] \
  -allow_empty $sram_cell $build/12_final.gds
