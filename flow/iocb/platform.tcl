# Kit, macro views and slow-corner libraries, read by every stage

set flow_dir [file dirname [file normalize [info script]]]
set repo [file normalize [file join $flow_dir .. ..]]
source [file join $flow_dir settings.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build [setting IOCB_BUILD $repo/build/iocb]
set views [setting IOCB_PORT_VIEWS $repo/build/iocb_port/views]
set partition_lef [setting IOCB_PORT_LEF $views/iocb_port.lef]
set partition_lib [setting IOCB_PORT_LIB [lindex [glob -nocomplain $views/iocb_port*slow*.lib $views/iocb_port*ss*.lib] 0]]
set netlist [setting IOCB_NETLIST $build/synth/synth.v]
set sdc [setting IOCB_SDC $repo/constraints/iocb.func.sdc]
set pin_order [setting IOCB_PIN_ORDER $repo/flow/iocb_pins.order]
file mkdir $build

set_thread_count [setting THREADS $thread_count]

# Slow corner: SS, 0.63 V, 100 C
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$sram_cell.lib
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}
set_dont_use $dont_use

# Wire values
# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they take the extraction rules' values.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::sdc
  set_wire_values
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
