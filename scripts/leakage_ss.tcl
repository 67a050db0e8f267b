# Leakage of a routed level at one corner (SS unless told), in total and by
# threshold, with one row an instance for scripts/power_table.py.

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "leakage: $name is not set"
  }
  set path $::env($name)
  if {![file exists $path]} {
    error "leakage: $name names $path, which does not exist"
  }
  return $path
}

proc optional {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [optional PLATFORM_DIR [optional FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set database [input LEAKAGE_DB]
set corner [string toupper [optional LEAKAGE_CORNER SS]]
set table_out [optional LEAKAGE_OUT ""]
set partition_lib [optional LEAKAGE_PARTITION_LIB ""]
set activity [optional LEAKAGE_ACTIVITY ""]
if {$partition_lib ne ""} {
  set partition_lib [input LEAKAGE_PARTITION_LIB]
}
if {$activity ne ""} {
  set activity [input LEAKAGE_ACTIVITY]
}
if {$corner ni {SS TT FF}} {
  error "leakage: corner $corner is none of SS, TT and FF"
}

# Cell libraries of the corner, every threshold
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {![file exists $file]} {
      append file .gz
    }
    read_liberty $file
  }
}

# Macros
# The SRAM has a typical view alone, which stands in at every corner. The
# partition's timing view carries no leakage, so its instances read zero here
# and the partition's own run gives its figure.
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}

read_db $database

# State-dependent leakage follows the duty of each pin. Without an
# annotation the timer takes its default input activity. Only the table of
# the annotation is read (transitions a second and duty by pin name), and
# each entry is set here with the plain command, since the annotation's own
# loop calls the timer's internals.
if {$activity ne ""} {
  set_cmd_units -time ns
  set annotation [open $activity]
  set names [dict create]
  while {[gets $annotation line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set names [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $annotation
  if {[dict size $names] == 0} {
    error "leakage: $activity holds no activity"
  }
  set annotated 0
  foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {![dict exists $names $name]} continue
      lassign [dict get $names $name] density duty
      if {$option eq "-input_ports" && [get_property $object direction] ne "input"} continue
      set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  puts "leakage: $annotated pins and ports annotated from $activity"
}

# Master areas from the database (um2)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set areas [dict create]
set physical [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set areas [$master getName] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^CORE_(WELLTAP|SPACER)|^ENDCAP} [$master getType]]} {
      dict set physical [$master getName] 1
    }
  }
}

proc threshold {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
    return [dict get {L LVT R RVT SL SLVT} $suffix]
  }
  return macro
}

# Per instance
set scene [sta::cmd_scene]
set totals [dict create]
set unmodelled {}
if {$table_out ne ""} {
  set table [open $table_out w]
  puts $table "instance\tcell\tthreshold\tarea_um2\tleakage_[string tolower $corner]_w"
}
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[dict exists $physical $master]} continue
  if {![dict exists $areas $master]} {
    error "leakage: [get_full_name $inst] is a $master, which the database has no master for"
  }
  set kind [threshold $master]
  if {[$inst liberty_cell] eq "NULL"} {
    error "leakage: [get_full_name $inst] is a $master, which no library read here describes"
  }
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  set area [dict get $areas $master]
  if {$kind eq "macro" && $leakage == 0.0 && $master ni $unmodelled} {
    lappend unmodelled $master
  }
  dict update totals $kind entry {
    if {![info exists entry]} {
      set entry {0 0.0 0.0}
    }
    lassign $entry count sum_area sum_leakage
    set entry [list [incr count] [expr {$sum_area + $area}] [expr {$sum_leakage + $leakage}]]
  }
  if {$table_out ne ""} {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $master $kind \
      [format %.6f $area] $leakage] \t]
  }
}
if {$table_out ne ""} {
  close $table
}

# Summary
set all_count 0
set all_area 0.0
set all_leakage 0.0
set cell_count 0
dict for {kind entry} $totals {
  lassign $entry count area leakage
  set all_leakage [expr {$all_leakage + $leakage}]
  if {$kind ne "macro"} {
    incr cell_count $count
    set all_area [expr {$all_area + $area}]
  }
}
puts [format "leakage %s: %.6f mW over %d standard cells (%.3f um2) and the macros" \
  $corner [expr {$all_leakage * 1e3}] $cell_count $all_area]
foreach kind {LVT RVT SLVT macro} {
  if {![dict exists $totals $kind]} continue
  lassign [dict get $totals $kind] count area leakage
  set share [expr {$all_leakage > 0 ? 100.0 * $leakage / $all_leakage : 0.0}]
  puts [format "leakage %s %-5s %7d cells %10.3f um2 %10.6f mW %5.1f%%" \
    $corner $kind $count $area [expr {$leakage * 1e3}] $share]
}
foreach master $unmodelled {
  puts "leakage $corner: $master has no leakage in the libraries read"
}
