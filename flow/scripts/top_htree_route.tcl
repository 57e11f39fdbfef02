# The top's clock nets are routed to the end before anything else, so that
# the buses, which fill the center channel's M6, route round them: first
# the H-tree on M6 and M7, then the sub-trees of the top's registers with M4
# and M5 allowed. Global-routed together with the buses, the sub-trees went
# round the channel (up to 443 ps at SS against 297 ps routed alone). The
# global router's incremental mode crashes in a session that has run the
# detailed router, so the rest is routed in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/top_grt.tcl
pin_access

# H-tree
set htree [htree_nets]
set_nets_to_route $htree
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_htree.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/htree_drc.rpt -verbose 1
foreach name $htree {
  set layers [wire_layers [$block findNet $name]]
  if {![dict size $layers]} {
    utl::error FLW 990 "H-tree net $name has no wire"
  }
  utl::info FLW 991 "H-tree net $name, wire by layer (um): $layers"
}

# sub-trees
set_routing_layers -signal M2-M7 -clock M4-M7
set subtrees {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend subtrees [$net getName]
  }
}
set_nets_to_route $subtrees
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_subtrees.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/subtrees_drc.rpt -verbose 1
set unrouted {}
foreach name $subtrees {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 992 "sub-tree nets without wires: $unrouted"
}
utl::info FLW 994 "[llength $subtrees] sub-tree nets routed"
write_db $::env(RESULTS_DIR)/5_0_clock.odb

# the clock as routed, alone, for each corner
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_corners 5_0_clock
report_state clock_routed
