# Revision B's final database, netlist, parasitics and GDS from the patched
# DEF, with its timing at both corners
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. iocb platform.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_cell.lef
read_lef $partition_lef
read_def $build/12_1_patch.def
read_sdc $sdc
set_wire_values
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 12_final
source [file join [file dirname [info script]] patch_paths.tcl]
patch_paths $build/reports/patch_paths.txt

check_wiring
save_stage 12_final
write_verilog $build/12_final.v
write_spef $build/12_final.spef

# GDS, as revision A's
set cell_gds [lmap vt {L R SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
write_gds -tech $platform/KLayout/asap7.lyt -cells [concat $cell_gds [list $partition_gds]] \
  -allow_empty $sram_cell $build/12_final.gds
