# Worst setup and hold slack at each corner into the registers that the patch
# changes or uses, one line a register

set patch_endpoints {
  u_apb_regs.prdata_q[0] u_apb_regs.prdata_q[11] u_apb_regs.pslverr_q
  u_commit.u_chi_link.chi_txreqflit[0] u_commit.u_chi_link.chi_txreqflit[1]
  u_commit.u_chi_link.chi_txreqflit[2] spare_chi_27_9_dffhqnx1 spare_regs_38_9_dffhqnx1
  spare_regs_56_9_dffhqnx1
}

proc endpoint_slack {pin delay corner} {
  with_output_to_variable text {
    report_checks -to $pin -path_delay $delay -scenes $corner -format end
  }
  set slack "-"
  foreach line [split $text \n] {
    if {[regexp {^\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required arrival value]} {
      set slack [format %.1f $value]
    }
  }
  return $slack
}

proc patch_paths {out} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    dict set names [lindex [split $plain \$] 0] $inst
  }
  set report [open $out w]
  puts $report [format "%-40s %10s %10s %10s %10s" register "setup SS" "hold SS" "setup FF" "hold FF"]
  foreach name $::patch_endpoints {
    if {![dict exists $names $name]} {
      close $report
      error "patch paths: no register $name"
    }
    set pin [sta::db_to_sta_pin [[dict get $names $name] findITerm D]]
    set row [list $name]
    foreach corner {slow fast} {
      foreach delay {max min} {
        lappend row [endpoint_slack $pin $delay $corner]
      }
    }
    puts $report [format "%-40s %10s %10s %10s %10s" {*}$row]
  }
  close $report
}
