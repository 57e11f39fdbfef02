# Second ECO round on the routed top. The first round routes its new and
# resized nets among the wires that it keeps, and the global router sends
# many of them round the lane block: on the top of eadc235, 142 of the 144
# nets over 320 ps at SS ran up to 100 um beyond their pins. Such nets are
# routed again, now that the rest is fixed, and slew, setup and hold are then
# repaired on the extracted wires. The round starts from the first round's
# database, constraints and parasitics (6_1_repaired.*) and writes
# 6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
open_round 6_1_repaired
report_state first_round
prepare_changes
hold_tree 1

set detoured [detoured_nets 40.0]
utl::info FLW 969 "[llength $detoured] nets reach more than 40 um beyond their pins"
route_again $detoured detours
extract_corners 6_eco_detours
report_state detours
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/top_eco_detours_slew.rpt

set correction [gate_correction]
lassign [lock_placed] masters locked
repair_top $correction 10 0
set changed [legalize_changed $masters $locked]
route_changed $changed slew
finish_routes slew
close_round slew
