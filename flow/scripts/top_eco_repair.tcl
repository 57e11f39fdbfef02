# ECO on the routed top: the sub-trees are padded to the partitions'
# register arrival on the extracted wires, and slew, setup and hold are repaired.
# It starts from a copy of the routed database, its SDC and its parasitics
# (6_0_routed.*), and writes 6_1_fill.odb, which a second round
# (top_eco_slew.tcl) repairs again on its extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
open_round 6_0_routed
set block [ord::get_db_block]
report_state routed
prepare_changes
hold_tree 0
set correction [gate_correction]

# Only new and resized cells move: the others are locked until the
# legalization after the repairs, and the pads below are put on free sites.
lassign [lock_placed] masters locked

# The clock nets of moved registers are routed and extracted before the
# sub-trees are padded and hold is repaired, so that both see their wires.
set rehung [rehang_far_sinks 30.0]
if {[llength $rehung]} {
  route_again [lmap name $rehung {$block findNet $name}] rehang
  extract_corners 6_eco_rehang
  report_state rehung
}
split_far_leaves 40.0
pad_subtrees $correction
hold_tree 1
repair_top $correction 10 0

set changed [legalize_changed $masters $locked]
route_changed $changed repair
finish_routes repair
close_round repair
