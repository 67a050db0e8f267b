# Taps and end caps

source flow/load.tcl
load_stage 1_floorplan

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

save_stage 2_tapcell
