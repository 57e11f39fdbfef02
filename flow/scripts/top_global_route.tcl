# Global routing of the top, in place of the flow's step, with the clock
# routed already (top_htree_route.tcl).
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
erase_non_stage_variables grt
load_design 5_0_clock.odb 4_cts.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source_step_tcl PRE GLOBAL_ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access

# the global router routes only the nets without wires
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_state global_route

# Slew only. The estimate puts the routed H-tree's taps 40 ps early at SS
# (80 ps against 120 ps extracted), so hold is repaired on the extracted
# route (top_eco_repair.tcl) and not here.
# Cells on the routed clock nets keep their places, so that the clock
# wires stay connected.
set locked {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Wire buffers of nets routed over a partition land on it, up to half a lane
# from the nearest row.
detailed_placement -max_displacement {1000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_state repaired

report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
