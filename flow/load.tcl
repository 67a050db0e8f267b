# Libraries, constraints and the databases between stages

foreach file $::env(LIB_FILES) {
  read_liberty $file
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach file $::env(CELL_LEFS) {
    read_lef $file
  }
}

proc set_design_context {sdc} {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc load_stage {name {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  read_db $::env(RESULTS_DIR)/$name.odb
  set_design_context $sdc
  set_layers
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

file mkdir $::env(RESULTS_DIR)/reports
