# Abstract and one corner's timing view of the routed top
set view_corner $::env(VIEW_CORNER)
set corners [list [dict get {ss slow tt typical ff fast} $view_corner]]
set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
set view_dir $build/views
file mkdir $view_dir

# Constraints without driving cells
# write_timing_model would count each input's driving cell into every arc,
# and the SoC then counts its own driver a second time.
set file [open $sdc]
set text [read $file]
close $file
set sdc $view_dir/$design.views.sdc
set file [open $sdc w]
foreach line [split [string trimright $text \n] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file

# Final netlist and its parasitics
# The kit has one set of extraction rules, so the final SPEF serves every
# corner.
load_stage 12_final
read_spef $build/12_final.spef

# Arcs through an SRAM
# The SRAM's timing is its typical view at every corner, so a port arc that
# passes through one is an estimate, and the view's header counts them.
proc count_ports {pins} {
  llength [lsearch -all -inline -not [lmap pin $pins { get_full_name $pin }] */*]
}
set srams [get_cells -filter "ref_name == $sram_cell" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set ports_into_srams [count_ports [get_fanin -to $sram_inputs -flat -startpoints_only]]
set ports_from_srams [count_ports [get_fanout -from $sram_outputs -flat -endpoints_only]]
puts "ports with a path into an SRAM: $ports_into_srams, from an SRAM: $ports_from_srams"

# Timing view
set start [clock milliseconds]
write_timing_model -library_name ${design}_$view_corner -cell_name $design \
  $view_dir/${design}_$view_corner.lib
puts [format "write_timing_model at %s: %.1f s" $view_corner [expr {([clock milliseconds] - $start) / 1000.0}]]

# Header of the view
# The generated file begins with a one-line comment, and ours follows it.
set lib_file $view_dir/${design}_$view_corner.lib
set file [open $lib_file]
set first [gets $file]
set body [read $file]
close $file
set file [open $lib_file w]
puts $file $first
puts $file "/* Estimate: the SRAM $sram_cell has one Liberty view, a typical one,"
puts $file "   and it is used at every corner. Every arc of this view that passes"
puts $file "   through an SRAM is therefore an estimate. When the view was written,"
puts $file "   $ports_into_srams input ports had a path into an SRAM and $ports_from_srams output ports"
puts $file "   a path from one. The partitions are timed by their own views at this"
puts $file "   corner. */"
puts -nonewline $file $body
close $file

# Abstract
if {$view_corner eq "ss"} {
  set start [clock milliseconds]
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts [format "write_abstract_lef: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
