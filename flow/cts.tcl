# Clock trees, and timing repair at the slow and fast corners

set corners {slow fast}
source flow/load.tcl
load_stage 7_detail_place

# Trees
# clk_core enters the regional gate right beside its pin, and the tree below
# the gate is balanced with the ungated leaves, the gate's own enable register
# among them. No gate is copied, so the partition keeps its one regional gate.
# clk_strm gets one tree from its pin on the south edge.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_gate_clones
report_cts -out_file $::env(RESULTS_DIR)/reports/cts.txt

# The tree builder always puts a root buffer on the clock's pin. On clk_core
# it would stand between the pin and the regional gate and add its delay to
# the gate's distance from the top's root, so it goes, and the pin drives the
# gate and the ungated branch, which lose the same delay.
set block [ord::get_db_block]
set root_buffers {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $::env(CTS_ROOT_BUFFER)} {
    lappend root_buffers [$inst getName]
  }
}
if {[llength $root_buffers] != 1} {
  error "clock tree: expected one root buffer on clk_core, found [llength $root_buffers]"
}
set root [$block findInst [lindex $root_buffers 0]]
set pin_net [[$root findITerm A] getNet]
set root_net [[$root findITerm Y] getNet]
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $root} {
    $iterm disconnect
    $iterm connect $pin_net
  }
}
odb::dbInst_destroy $root
odb::dbNet_destroy $root_net

# Port budgets against the built trees, whose latency the constraints read
# once the wires are estimated
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)

# Repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

report_stage 8_cts
save_stage 8_cts
