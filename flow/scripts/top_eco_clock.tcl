# First ECO stage on the routed top: the upper nets of the sub-trees of the
# top's registers are routed again. The routed database, its SDC and its
# extracted parasitics come in as 6_0_routed.*, and the result goes out as
# 6_eco_clock.odb with its parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_eco_common.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_parasitics $::env(RESULTS_DIR)/6_0_routed.spef
report_state routed
hold_tree 0

# Global routing as in the flow, except that clock nets may take M4 and M5
# too. On M6 and M7 alone, the sub-trees of the top's registers went round
# the center channel, whose M6 the buses fill: one of their nets ran 502 um
# for 86 um of extent, with 3 to 3.5 kohm to its sinks.
source $::env(FLOW_SCRIPTS)/top_grt.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers

# The upper nets of the sub-trees lose their wires. The global router then
# routes only the nets without wires. Started in incremental mode from a
# database, it kept their old guides.
set rerouted {}
foreach net [upper_clock_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
utl::info FLW 983 "[llength $rerouted] clock nets routed again: [join [lsort $rerouted] {, }]"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_clock.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_clock.log -verbose 1
hold_tree 1
write_db $::env(RESULTS_DIR)/6_eco_clock.odb
extract_corners 6_eco_clock
report_state clock_routed

