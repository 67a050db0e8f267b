# Gate after detailed placement: constraints, placement and supplies

source flow/load.tcl
load_stage 7_detail_place
estimate_parasitics -placement

set faults {}

# Unconstrained endpoints and unclocked registers
set report $::env(RESULTS_DIR)/reports/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set text [read [set file [open $report]]]
close $file
if {[string trim $text] ne ""} {
  lappend faults "check_setup reports gaps (see $report)"
}

# Macros: placed, fixed, inside the core and apart
# The stage's own check_placement holds the standard cells to legal places,
# so only the macros, which the floorplan fixed, are held to theirs here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net, and each net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins are not on a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net is not in one piece: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "CI GATE FAIL: $fault"
  }
  exit 1
}
puts "CI GATE PASS"
