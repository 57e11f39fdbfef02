# Third ECO round on the routed top: the second round's repair routes its
# new nets among the rest, and some of them, and some of the nets that it
# routed again, still run round the lane block. Those are routed once more,
# with nothing else changed. The margin is tighter than the second round's:
# at 40 um, a net of the settings that reached 32.5 um beyond its pins kept
# 486 ps at two lane pins (runs/top_eco_detours.rst). The round starts
# from the second round's database, constraints and parasitics (6_2_slew.*)
# and writes 6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
open_round 6_2_slew
prepare_changes
hold_tree 1

set detoured [detoured_nets 30.0]
utl::info FLW 969 "[llength $detoured] nets reach more than 30 um beyond their pins"
route_again $detoured detours_again
finish_routes detours_again

file copy -force $::env(RESULTS_DIR)/6_2_slew.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_2_slew.sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 6_eco_detours_again
report_state detours_again
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/top_eco_detours_again_slew.rpt
