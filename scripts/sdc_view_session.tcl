# One timing session of an SDC view or of its source, for check_sdc_views.py

set design $::env(SDC_CHECK_DESIGN)
set sdc $::env(SDC_CHECK_SDC)
set dump $::env(SDC_CHECK_DUMP)

# Layout at one corner, with the abstracts in the session of the source
foreach lef $::env(SDC_CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(SDC_CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $design
read_spef $::env(SDC_CHECK_SPEF)

# The source reads the helper on the built trees. A view is read as it
# stands, and must leave none of the helper behind.
if {$::env(SDC_CHECK_HELPER)} {
  set ::clock_tree_built 1
}
source $sdc
if {!$::env(SDC_CHECK_HELPER)} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      puts "HELPER LOADED $command"
    }
  }
}

# Constraints as the timer holds them
write_sdc -no_timestamp -digits 6 $dump.sdc

# Worst setup and hold slack of every port. A port that no cell reads or
# drives has no path, and the timer's slack there means nothing, so it is
# written as a dash.
set table [open $dump.slack w]
foreach port [concat [all_inputs] [all_outputs]] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    puts $table "[get_full_name $port] - -"
  } else {
    puts $table "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
}
close $table
puts "SESSION DONE"
