# Top-level layout settings, by stage

# Design
set design iocb
set partition_cell iocb_port
set sram_cell fakeram7_64x256
set site asap7sc7p5t
set thread_count 4

# Cells kept out of repair: the kit's weakest sizes and the delay cells,
# scan and clock gate cells, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4_*}

# Floorplan (um)
set core_margin 1.08
set south_strip 4.32
set plain_channel 4.32
set row_end 0.216
set chi_column_least 25.0
set partition_to_sram 4.32
set above_sram 2.16

# Macro placement (um)
set sram_pin_channel 21.6

# Pin placement
set pin_layers {M5 M7}
set north_pin_step 0.384

# Taps and keep-outs (um)
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_keepout_x 2.16
set macro_keepout_y 1.08

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid (um)
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096 10.8}
set m7_strap {0.544 0.288 21.6}
set m8_strap {1.6 1.0 21.6}
set m8_sram_strap {1.6 1.0 10.8}
set m9_strap {1.6 1.0 21.6}

# Early drop estimate
# Until the SoC's bump map is known, we take a 16 um pad on every second
# regular M9 strap of a net, in rows 43.2 um apart, VDD and VSS staggered.
set bump_pad 16.0
set bump_row_pitch 43.2
set supply_volts 0.63
set sram_mw 3.0
set partition_power_report $repo/build/iocb_port/reports/power.txt

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.60
