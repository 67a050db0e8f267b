# Buffers and inverters that drive nothing
#
# Timing-driven global placement buffers scan_en while every scan flop still
# hangs on it. The scan stitch then moves the flops to its own enable tree,
# and the placer's buffers are left driving nothing, so they are taken out,
# from the leaves up. Cells that may not be touched (the spares) stay.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} continue
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      lappend dead [list $inst $net]
    }
    if {![llength $dead]} break
    foreach entry $dead {
      lassign $entry inst net
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "unloaded buffers removed: $removed"
  return $removed
}
