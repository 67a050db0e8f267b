# Synthesis of one level: gatesyn tools/synth.tcl -top NAME -out DIR -sdc FILE
#   [-blackbox "MODULES"] [-lib "LIBERTY"] [-files "SOURCES"] [-defines "NAME=VALUE ..."] [-threads N]

set options [dict create -blackbox {} -lib {} -files {rtl/*.sv} -defines {} -threads 6]
foreach {name value} $argv {
  if {$name ni {-top -out -sdc -blackbox -lib -files -defines -threads}} {
    error "synth.tcl: unknown option $name"
  }
  dict set options $name $value
}
foreach name {-top -out -sdc} {
  if {![dict exists $options $name]} { error "synth.tcl: $name is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out $out/reports

set_thread_count [dict get $options -threads]

# Libraries at the slow corner
# LVT comes first, so flops and clock cells are LVT wherever the timing
# allows, and RVT and SLVT fill in on the logic.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {LVT RVT SLVT} {
  lappend liberty \
    $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty {*}[dict get $options -lib]
read_liberty {*}$liberty

# Cells kept out
# DFFHQx4 and the low-phase flops have no scan twin, and scan flops come from
# the flow. Flops stay LVT, which the Vt plan gives to registers and the
# clock tree.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  SDF* DFFHQx4_* DFFLQ* DHL* DLL*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Port buffers are the layout's.
set_port_buffer -none

# Registers keep their names, kinds and polarity, for the equivalence proof
# and the register-by-register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module [dict get $options -blackbox] { lappend blackboxes -blackbox $module }
set defines {}
foreach define [dict get $options -defines] { lappend defines -define $define }
read_rtl -top $top {*}$blackboxes {*}$defines [glob {*}[dict get $options -files]]

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_design_area > $out/reports/synth_area.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/synth_paths.txt
report_self_check > $out/reports/synth_self_check.txt
