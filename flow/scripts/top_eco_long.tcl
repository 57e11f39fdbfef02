# Fourth ECO round on the routed top. The earlier rounds route each net among
# the wires that they keep, and the global router clears the overflow that
# this leaves in the center channel by sending a few nets round through the
# south channel. On the top of cd1601f a settings net to the four lanes so
# took 391 um of wire for a 114 um pin box and left 397 ps at two lane pins,
# inside the third round's box margin, and a wire buffer's input net took
# 181 um for 87 um. Nets longer than 1.5 times their pin box plus 30 um are
# routed again here with no overflow rounds, so that each keeps the global
# router's first and shortest route, and the detailed router clears the
# overflow on the tracks themselves. The round starts from the third round's
# database, constraints and parasitics (6_3_detours.*) and writes
# 6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
open_round 6_3_detours
prepare_changes
hold_tree 1

set long [long_nets 1.5 30.0]
utl::info FLW 966 "[llength $long] nets are longer than 1.5 times their pin box plus 30 um"
route_again $long long $::env(ECO_LONG_GLOBAL_ROUTE_ARGS)
foreach net $long {
  utl::info FLW 965 [format "%s: %.1f um of wire" [$net getName] [ord::dbu_to_microns [routed_length [$net getWire]]]]
}
finish_routes long

file copy -force $::env(RESULTS_DIR)/6_3_detours.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_3_detours.sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 6_eco_long
report_state long
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/top_eco_long_slew.rpt
