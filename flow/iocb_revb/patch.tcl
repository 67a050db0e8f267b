# Revision B: the patch table applied to revision A's final layout, and the
# patch's nets routed alone in a scratch session. Every other net is held as
# special wiring there, so that the router can neither move nor rip it up,
# and only the patch's nets are taken back into revision A's DEF afterwards.
source [file join [file dirname [info script]] .. iocb platform.tcl]
set base [setting IOCB_REVA_DEF $repo/build/iocb/12_final.def]
set table [setting IOCB_PATCH_TABLE $repo/flow/iocb_revb/patch.tsv]
set scratch $build/12_1_patch_scratch.def
set reports $build/reports
file mkdir $reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_cell.lef
read_lef $partition_lef
read_def $base
set block [ord::get_db_block]

# Patch layers
# The patch keeps to M1 to M5 and V1 to V4. A net of the patch had better
# have no wire above them already, because it is routed again from scratch.
set patch_top_layer M5
set held_shapes {V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad VIA56 VIA67 VIA78 VIA89}

# Instances by name, without the escapes of the database and, for a
# register, without synthesis's suffix after $
set by_name [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  dict set by_name $plain $inst
  set dollar [string first \$ $plain]
  if {$dollar > 0} {
    dict set by_name [string range $plain 0 [expr {$dollar - 1}]] $inst
  }
}

proc instance {name} {
  if {![dict exists $::by_name $name]} {
    error "patch: no instance $name"
  }
  dict get $::by_name $name
}

proc pin_of {reference} {
  set slash [string last / $reference]
  set inst [instance [string range $reference 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "patch: no pin $reference"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "patch: [$net getName] has no driving cell"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Shapes of a net's wire, by layer or via name
proc wire_layers {net} {
  set wire [$net getWire]
  set names {}
  if {$wire eq "NULL"} {
    return $names
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend names [$via getName]
    } else {
      lappend names [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $names
}

# The same signal through buffers, nearest the cell, on nets that stay
# below the held layers
proc nearest_copy {net cell} {
  lassign [centre [$cell getBBox]] x y
  set best $net
  set best_distance inf
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work candidate]
    set layers [wire_layers $candidate]
    set clear 1
    foreach layer $layers {
      if {$layer in $::held_shapes} {
        set clear 0
      }
    }
    if {$clear} {
      foreach iterm [$candidate getITerms] {
        lassign [centre [[$iterm getInst] getBBox]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

proc resolve_net {reference cell} {
  set near [string match *~near $reference]
  set reference [regsub {~near$} $reference ""]
  if {[regexp {^port:(.+)~buf$} $reference -> port]} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "patch: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    error "patch: port $port has no buffer"
  }
  if {[regexp {^net:(.+)$} $reference -> name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "patch: no net $name"
    }
    return $net
  }
  set steps [split $reference <]
  set net [[pin_of [lindex $steps 0]] getNet]
  foreach pin [lrange $steps 1 end] {
    set inst [[driver_of $net] getInst]
    set net [[$inst findITerm $pin] getNet]
  }
  if {$near} {
    set net [nearest_copy $net $cell]
  }
  return $net
}

# Table rows, resolved on revision A's connections before any edit
set edits {}
set new_nets {}
set input [open $table]
foreach line [split [read $input] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] cell pin joins why
  if {[string index $cell 0] eq "@"} {
    set inst [[driver_of [[pin_of [string range $cell 1 end]] getNet]] getInst]
  } else {
    set inst [instance $cell]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $cell has no pin $pin"
  }
  if {[string match revb_* $joins]} {
    lappend new_nets $joins
    lappend edits [list $inst $iterm new $joins]
  } else {
    lappend edits [list $inst $iterm net [resolve_net $joins $inst]]
  }
}
close $input

# Edits
set touched [dict create]
set used [dict create]
set log [open $reports/patch_edits.txt w]
foreach name [lsort -unique $new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach edit $edits {
  lassign $edit inst iterm kind net
  if {$kind eq "new"} {
    set net [$block findNet $net]
  }
  set old [$iterm getNet]
  puts $log [join [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]] \t]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  if {[string match spare_* [$inst getName]]} {
    dict set used [$inst getName] $inst
  }
}
close $log

# A used spare takes every input from the patch, none from its tie.
dict for {name inst} $used {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_low [$net getName]]} {
      error "patch: $name [[$iterm getMTerm] getName] is left on the tie"
    }
  }
}

# Nets of the patch
set report [open $reports/patch_nets.txt w]
dict for {name net} $touched {
  set above {}
  foreach layer [wire_layers $net] {
    if {$layer in $held_shapes} {
      lappend above $layer
    }
  }
  if {[llength $above]} {
    close $report
    error "patch: net $name is wired on [join $above {, }] in revision A, which the patch must leave alone"
  }
  puts $report "$name [llength [$net getITerms]] pins, was [join [wire_layers $net] { }]"
}
close $report
set report [open $reports/patch_cells.txt w]
dict for {name inst} $used {
  lassign [centre [$inst getBBox]] x y
  puts $report [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report
puts "patch: [llength $edits] pins, [dict size $used] spare cells, [dict size $touched] nets"

# Held wiring
# Each other routed net becomes special, with its wire's shapes as special
# boxes, and the patch's nets lose their wires.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "patch: $held nets held as special wiring"

# Routing of the patch's nets
set_routing_layers -signal M2-$patch_top_layer
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $patch_top_layer \
  -output_drc $reports/patch_drc.rpt -droute_end_iter 64
write_def $scratch

# The patch's nets into revision A's DEF, every other line as it stands
exec python3 $repo/scripts/splice_def.py --base $base --routed $scratch \
  --nets $reports/patch_nets.txt --out $build/12_1_patch.def >@ stdout
