# Netlist of a saved stage, whole and without the given output ports

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells $::env(TAP_CELL) $::env(NETLIST_FILE)

# The ports go from this session's copy only, and the stage's database is
# left as it was. Their drivers stay behind on internal nets. Detailed
# placement marks the port nets as not to be touched, so the copy releases
# them first.
set block [ord::get_db_block]
foreach port $::env(NETLIST_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      [$bterm getNet] setDoNotTouch 0
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(NETLIST_REMOVED_FILE)
