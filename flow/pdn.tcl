# Power grid: M1 and M2 rails under M5 straps, which are the block's pins

source flow/load.tcl
load_stage 2_tapcell

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_STRAP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) \
  -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $::env(PDN_STRAP_LAYER)]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
