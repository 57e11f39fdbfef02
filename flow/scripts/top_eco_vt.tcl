# Last ECO step on the routed top: cells on the paths that still miss setup
# at SS, with a margin for flat timing, get a faster Vt flavor of the same
# footprint. It starts from the second round's database, constraints and
# parasitics (6_1_repaired.*) and writes 6_1_global.* and the figures that
# it was given for top_eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
open_round 6_1_repaired
set start [round_figures]
set start_hold [sta::worst_slack -min]
prepare_changes
hold_tree 1

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# The global router's callbacks crash on a master swap unless it has been
# started (GRouteDbCbk::instItermsDirty), and started, they take the wires
# of every net at a swapped cell, so those nets are routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_VT_SETUP_MARGIN) -verbose
foreach inst [[ord::get_db_block] getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 954 "[$inst getName]: [$old getName] and [$new getName] differ in size"
    }
    utl::info FLW 953 "[$inst getName]: [$old getName] to [$new getName]"
  }
}

# the swaps speed up every path through the cells, so hold is checked too
set hold [sta::worst_slack -min]
if {$hold < 0 && $hold < $start_hold} {
  utl::error FLW 952 [format "hold %.1f ps after the swaps, %.1f ps before" $hold $start_hold]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_vt.rpt \
  {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
report_state vt_global_route
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_global.sdc
write_db $::env(RESULTS_DIR)/6_1_global.odb
set channel [open $::env(RESULTS_DIR)/6_1_start.txt w]
puts $channel $start
close $channel
file delete -force $::env(RESULTS_DIR)/6_access_pins.txt
