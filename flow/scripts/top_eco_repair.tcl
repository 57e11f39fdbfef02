# ECO on the routed top: slew is repaired, the sub-trees are padded to the
# partitions' register arrival, setup and hold are repaired, and the changed
# nets are routed globally. It starts from a copy of the routed database, its
# SDC and its parasitics (6_0_routed.*) and writes 6_1_global.* and the
# figures that it was given for top_eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
open_round 6_0_routed
set block [ord::get_db_block]
report_state routed
set start [round_figures]
prepare_changes
set correction [gate_correction]

# Only new and resized cells move: the others are locked until the
# legalization after the repairs, and the pads below are put on free sites.
lassign [lock_placed] masters locked
global_route -start_incremental

# Slew is repaired to the cells' own limits, as at global routing. The
# 320 ps limit that sign-off's constraints set on every pin also buffered
# the nets into the partitions' pins: 687 buffers on 543 nets of the top of
# 34d85ef, whose routes filled the center channel and went round the lane
# block.
hold_tree 1
repair_design -slew_margin 10 -cap_margin 10

hold_tree 0
set rehung [lmap name [rehang_far_sinks 30.0] {$block findNet $name}]
estimate_nets $rehung rehung
split_far_leaves 40.0
pad_subtrees $correction
estimate_nets [changed_nets $masters] padded
hold_tree 1
repair_top $correction 10 0

set changed [legalize_changed $masters $locked]
global_route_changed $changed $rehung repair
unset_session_error
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_global.sdc
write_db $::env(RESULTS_DIR)/6_1_global.odb
set channel [open $::env(RESULTS_DIR)/6_1_start.txt w]
puts $channel $start
close $channel
file delete -force $::env(RESULTS_DIR)/6_access_pins.txt
