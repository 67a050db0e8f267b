# Port buffers, electrical repair and detailed placement

source flow/load.tcl
load_stage 6_scan_stitch

# Buffers of the scan ports
# The other ports have theirs from global placement, and their nets may not
# be touched. buffer_ports passes over test_mode, which case analysis holds,
# so it gets its buffer by hand.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
insert_buffer -buffer_cell $::env(SCAN_BUFFER) -net test_mode \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# The nets from the ports to their buffers stay as they are. Setup repair
# once took out the buffer of rst_core_n and wired its synchronizers to the
# pin. The clock ports are left to the tree builder.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && ![string match clk_* [$bterm getName]]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement

report_design_area
save_stage 7_detail_place
