# ECO on the routed top: the sub-trees are padded to the partitions'
# register arrival on the extracted wires, and slew, setup and hold are repaired.
# It starts from a copy of the routed database, its SDC and its parasitics
# (6_0_routed.*), and writes 6_1_fill.odb, which a second round
# (top_eco_slew.tcl) repairs again on its extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_parasitics $::env(RESULTS_DIR)/6_0_routed.spef
report_state routed

# The flow's steps set the dont-use list each; without it, repair took
# HB1xp67 delay cells as wire buffers (560 ps of slew).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/top_grt.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
hold_tree 0
set correction [gate_correction]

# Only new and resized cells move: the others are locked until the
# legalization after the repairs, and the pads below are put on free sites.
lassign [lock_placed] masters locked

# The clock nets of moved registers are routed and extracted before the
# sub-trees are padded and hold is repaired, so that both see their wires.
set rehung [rehang_far_sinks 30.0]
if {[llength $rehung]} {
  foreach name $rehung {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_rehang.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_rehang.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_rehang.log -verbose 1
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

# the flow's constraints, with the budgets of the padded tree
unset_session_error
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 6_eco_repair
report_state repaired
