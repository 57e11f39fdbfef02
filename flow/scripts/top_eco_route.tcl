# Detailed route of an ECO round (ECO_ROUND: repair for top_eco_repair.tcl,
# transition for top_eco_transition.tcl, vt for top_eco_vt.tcl), in a
# session of its own, from
# 6_1_global.*; it writes 6_1_fill.odb. A route that stops on a pin
# without an access point leaves the pin in 6_access_pins.txt, and the next
# session routes that pin's net again first.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
load_design 6_1_global.odb 6_1_global.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
prepare_changes
hold_tree 1

set round $::env(ECO_ROUND)
detailed_route_once $round
finish_routes $round

set channel [open $::env(RESULTS_DIR)/6_1_start.txt]
set start [read $channel]
close $channel
close_round $round $start
