# The same endpoints on revision A's final database, for the comparison
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. iocb platform.tcl]
load_stage 12_final
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
source [file join [file dirname [info script]] patch_paths.tcl]
patch_paths [setting PATCH_PATHS_OUT $build/reports/reva_patch_paths.txt]
