# Spare groups added once the last placement repair is done
#
# Region cells keep moving after the groups are placed at global placement:
# the tree, the repair and the legalizer shift them, and in release 1.3 a
# repair buffer of the scheduler's region ended 25.3 um from its group. This
# takes the region cells that the first report lists, and where one is now
# farther than the radius from every group, the farthest such cell gets a
# new group of its region, until none is left. A new group's flop takes the
# clock pin net of the nearest register of its region, a leaf of the tree
# that is already built. On the first group's net, a leaf far away, such a
# flop read 1,550 ps of clock slew at the top. The report that it writes
# holds the first groups, the added ones and the region cells.

proc add_spares {report cells flop_master tie_master radius_um out} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Groups and region cells from the report
  set groups {}
  set region_cells {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      lappend region_cells [lrange $line 1 2]
    } else {
      lappend groups [lrange $line 0 1]
    }
  }
  close $file

  # Each group's centre where it stands now, and a clock for each region
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_.*_\d+)_\d+_[a-z0-9]+$} [$inst getName] -> prefix]} {
      dict lappend members $prefix $inst
    }
  }
  set centres {}
  set clocks [dict create]
  set number 0
  foreach group $groups {
    lassign $group prefix name
    if {![dict exists $members $prefix]} {
      error "spares: group $prefix of $report is not in the layout"
    }
    set sum_x 0
    set sum_y 0
    foreach inst [dict get $members $prefix] {
      lassign [spare_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      if {[[$inst getMaster] getName] eq $flop_master} {
        dict set clocks $name [[$inst findITerm CLK] getNet]
      }
    }
    set count [llength [dict get $members $prefix]]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    regexp {_(\d+)$} $prefix -> last
    set number [expr {max($number, $last + 1)}]
  }

  # Region cells still in the layout, and their distance to the nearest group
  set points {}
  set registers {}
  foreach entry $region_cells {
    lassign $entry key name
    set inst [$block findInst $key]
    if {$inst eq "NULL"} continue
    lassign [spare_center $inst] x y
    if {[spare_is_register $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend registers [list $name $x $y [[$inst findITerm CLK] getNet]]
    }
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    lappend points [list $key $name $x $y $nearest]
  }

  # Farthest-point groups for the cells out of reach
  set radius [ord::microns_to_dbu $radius_um]
  set added {}
  while {1} {
    set far -1
    set far_distance $radius
    set index 0
    foreach point $points {
      if {[lindex $point 4] > $far_distance} {
        set far_distance [lindex $point 4]
        set far $index
      }
      incr index
    }
    if {$far < 0} break
    lassign [lindex $points $far] key name x y
    puts [format "spares: %s is %.1f um from its nearest group, a group is added" $key \
      [expr {$far_distance / [ord::microns_to_dbu 1.0]}]]
    lappend added [list $name $x $y]
    set index 0
    foreach point $points {
      set d [expr {min([lindex $point 4], hypot([lindex $point 2] - $x, [lindex $point 3] - $y))}]
      lset points $index 4 $d
      incr index
    }
  }

  # New groups, made as at global placement
  set core [$block getCoreArea]
  set tie [$db findMaster $tie_master]
  set lines {}
  foreach group $added {
    lassign $group name x y
    set masters [lmap cell [list $tie_master {*}$cells $flop_master] { $db findMaster $cell }]
    set width 0
    foreach master $masters {
      incr width [$master getWidth]
    }
    set left [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    set row_y [expr {max([$core yMin], min($y, [$core yMax] - [$tie getHeight]))}]
    set prefix spare_${name}_$number
    set clock [dict get $clocks $name]
    set nearest inf
    foreach register $registers {
      lassign $register register_region register_x register_y register_net
      set d [expr {hypot($register_x - $x, $register_y - $y)}]
      if {$register_region eq $name && $d < $nearest} {
        set nearest $d
        set clock $register_net
      }
    }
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
          $iterm connect $clock
        } elseif {$master eq $tie && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$master ne [lindex $masters end]} {
        $inst setDoNotTouch 1
      }
      incr index
    }
    $tie_net setDoNotTouch 1
    lappend lines [format "%s %s %.3f %.3f" $prefix $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr number
  }

  # Report: the first groups, the added ones, then the region cells
  set file [open $report]
  set text [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set first [lsearch -regexp $text {^cell }]
  set out_file [open $out w]
  puts $out_file [join [concat [lrange $text 0 [expr {$first - 1}]] $lines [lrange $text $first end]] "\n"]
  close $out_file
  global_connect
  puts "spares: [llength $added] groups added for cells that moved out of reach"
  return [llength $added]
}
