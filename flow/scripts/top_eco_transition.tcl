# Second ECO round on the routed top: transitions against the 320 ps that
# sign-off's constraints set on every pin, which the first round leaves on
# the nets into partition pins (1,030 pins at SS on the top of 310e3a4, up to
# 1.66 ns). Those nets already run round the lane block, so their repeaters
# are routed by a full global route around the kept wires, which may detour
# them again; the changed nets are then timed on their global routes, and
# setup and hold are repaired once more with incremental routing. It starts
# from the first round's database, constraints and parasitics (6_1_repaired.*)
# and writes 6_1_global.* and the figures that it is held to for
# top_eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl
open_round 6_1_repaired
report_state first_round

# This round trades setup for transitions, so it may not leave the top
# slower in setup at SS than the routed top that the stage was given, nor
# with more transition misses than the first round left. On the top of
# 310e3a4 it took the misses from 1,030 to 229 and setup from +12.1 ps to
# -34.7 ps, against -50.5 ps routed (runs/top_eco_incremental.rst).
set channel [open $::env(RESULTS_DIR)/6_1_start.txt]
set start [read $channel]
close $channel
dict set start slew [dict get [round_figures] slew]
prepare_changes
set correction [gate_correction]
hold_tree 1

lassign [lock_placed] masters locked
set_max_transition 320 [current_design]
repair_design -slew_margin 10 -cap_margin 10
set changed [legalize_changed $masters $locked]
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
utl::info FLW 955 "[llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_transition.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
est::set_parasitics_src global_routing
estimate_nets [dict values $nets] transition_global_route
report_state transition_global_route

lassign [lock_placed] masters locked
global_route -start_incremental
est::set_parasitics_src placement
repair_top $correction 10 0
set changed [legalize_changed $masters $locked]
global_route_changed $changed {} transition_repair
unset_session_error
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_global.sdc
write_db $::env(RESULTS_DIR)/6_1_global.odb
set channel [open $::env(RESULTS_DIR)/6_1_start.txt w]
puts $channel $start
close $channel
file delete -force $::env(RESULTS_DIR)/6_access_pins.txt
