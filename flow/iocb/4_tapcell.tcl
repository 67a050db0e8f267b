# Rows cut around the macros, with taps and end caps
source [file join [file dirname [info script]] platform.tcl]
load_stage 3_pin_place

# Keep-outs
# The keep-out is half a plain channel wide, so the plain channels lose
# their rows and stay free of cells. Above and below the partitions it leaves
# rows in the port strip and between the SRAMs.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_keepout_x \
  -halo_width_y $macro_keepout_y

save_stage 4_tapcell
