# Spare cell groups for metal-only fixes, placed after global placement
#
# Each region is given as name:direction:prefix[:pins]. Its cells are the
# instances whose names start with prefix, and the combinational cells in
# their fan-in (or fan-out) cone up to the next register, macro or port.
# For a macro, pins (separated by |) names the inputs whose cones count.
# Groups are placed greedily: the region cell farthest from every group so
# far gets the next one, until each region cell has a group within the
# radius. A group's flop takes the clock of the first register of the region
# that its seed cell belongs to.

proc spare_is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}
}

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  expr {![string match TAPCELL* [$master getName]] && ![string match TIE* [$master getName]]}
}

proc spare_data_inputs {inst {pins ""}} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI}} continue
    if {$pins ne ""} {
      set wanted 0
      foreach pattern [split $pins |] {
        if {[string match $pattern $pin]} {
          set wanted 1
        }
      }
      if {!$wanted} continue
    }
    lappend inputs $iterm
  }
  return $inputs
}

proc spare_cone {seeds direction pins} {
  set cells {}
  set seen [dict create]
  set work {}
  foreach inst $seeds {
    dict set seen [$inst getName] 1
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
    if {$direction eq "fanin"} {
      lappend work {*}[spare_data_inputs $inst $pins]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend work $iterm
        }
      }
    }
  }
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lreplace $work end end]
    set net [$iterm getNet]
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {$direction eq "fanin" && ![$other isOutputSignal]} continue
      if {$direction eq "fanout" && ![$other isInputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $seen [$inst getName]] || ![spare_is_logic $inst]} continue
      dict set seen [$inst getName] 1
      lappend cells $inst
      if {$direction eq "fanin"} {
        lappend work {*}[spare_data_inputs $inst]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work $output
          }
        }
      }
    }
  }
  return $cells
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# regions: list of name:direction:prefix[:pins]; cells: list of master
# names of one group, the flop last; returns the number of groups.
proc place_spares {regions cells flop_master tie_master radius_um report} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Seeds of each region, in name order
  set region_names {}
  set seeds [dict create]
  set clocks [dict create]
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]]
  foreach entry $regions {
    lassign [split $entry :] name direction prefix pins
    if {$name ni $region_names} {
      lappend region_names $name
      dict set seeds $name {}
    }
    set matched {}
    foreach inst $insts {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        lappend matched $inst
      }
    }
    if {![llength $matched]} {
      error "spares: region $name has no instance named $prefix*"
    }
    foreach cell [spare_cone $matched $direction $pins] {
      dict lappend seeds $name $cell
    }
    foreach inst $matched {
      if {![dict exists $clocks $name] && [spare_is_register $inst]} {
        dict set clocks $name [[$inst findITerm CLK] getNet]
      }
    }
  }

  # Region cells and their centres, each cell once, in the first region
  # that names it
  set owner [dict create]
  set points {}
  foreach name $region_names {
    foreach inst [dict get $seeds $name] {
      set key [$inst getName]
      if {[dict exists $owner $key]} continue
      dict set owner $key $name
      lappend points [list $key $name {*}[spare_center $inst]]
    }
  }
  file mkdir [file dirname $report]
  set out [open $report w]
  foreach name $region_names {
    if {![dict exists $clocks $name]} {
      close $out
      error "spares: region $name has no register for the spare flop's clock"
    }
    set count 0
    foreach point $points {
      if {[lindex $point 1] eq $name} {
        incr count
      }
    }
    puts "spares: region $name, $count cells, flop clock [[dict get $clocks $name] getName]"
  }

  # Farthest-point groups
  set radius [ord::microns_to_dbu $radius_um]
  set distance {}
  foreach point $points {
    lappend distance inf
  }
  set groups {}
  set next 0
  while {1} {
    lassign [lindex $points $next] key name x y
    lappend groups [list $name $x $y]
    set far -1
    set far_distance 0
    set index 0
    foreach point $points {
      set dx [expr {[lindex $point 2] - $x}]
      set dy [expr {[lindex $point 3] - $y}]
      set d [expr {min([lindex $distance $index], hypot($dx, $dy))}]
      lset distance $index $d
      if {$d > $far_distance} {
        set far_distance $d
        set far $index
      }
      incr index
    }
    if {$far_distance <= $radius} break
    set next $far
  }

  # Groups
  set core [$block getCoreArea]
  set tie [$db findMaster $tie_master]
  set number 0
  foreach group $groups {
    lassign $group name x y
    set masters [lmap cell [list $tie_master {*}$cells $flop_master] { $db findMaster $cell }]
    set width 0
    foreach master $masters {
      incr width [$master getWidth]
    }
    set left [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    set row_y [expr {max([$core yMin], min($y, [$core yMax] - [$tie getHeight]))}]
    set prefix spare_${name}_$number
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set index 0
    foreach master $masters {
      set role [string tolower [lindex [split [$master getName] _] 0]]
      set inst [odb::dbInst_create $block $master ${prefix}_${index}_$role]
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "CLK"} {
          $iterm connect $tie_net
        } elseif {$pin eq "CLK"} {
          $iterm connect [dict get $clocks $name]
        } elseif {$master eq $tie && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      # The tree builder stops on a flop it may not touch, so only the
      # flop is left free.
      if {$master ne [lindex $masters end]} {
        $inst setDoNotTouch 1
      }
      incr index
    }
    $tie_net setDoNotTouch 1
    puts $out [format "%s %s %.3f %.3f" $prefix $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr number
  }
  foreach point $points {
    puts $out "cell [lindex $point 0] [lindex $point 1]"
  }
  close $out
  global_connect
  puts "spares: $number groups of [expr {[llength $cells] + 2}] cells within $radius_um um"
  return $number
}
