# Route violations left by an ECO round (ECO_ROUND): the nets named in the
# detailed router's last report lose their wires and are routed again, with
# nothing else changed, until none is left or three passes are done. On the
# top of d8b1788 the first round's route stopped at 68 violations, shorts on
# M5 and M6 in the center channel between signal nets and the clock leaves
# that the round had routed before its repairs. The step starts from the
# round's database, constraints and parasitics (6_1_repaired.*) and writes
# 6_1_fill.odb for the flow's final report and GDS, and the round's result
# again as 6_1_repaired.*.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/top_clock.tcl
source $::env(FLOW_SCRIPTS)/top_tree.tcl
source $::env(FLOW_SCRIPTS)/top_eco.tcl

# nets of the violations in a report of the detailed router
proc violation_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 967 "no net $name of the route violations"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc violation_count {report} {
  set channel [open $report]
  set count [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
  return $count
}

# the last report that the round's router wrote
set reports [glob -nocomplain $::env(REPORTS_DIR)/5_route_drc_eco_$::env(ECO_ROUND)*.rpt]
if {![llength $reports]} {
  utl::error FLW 966 "no route report of the ECO round $::env(ECO_ROUND)"
}
set report [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
set count [violation_count $report]
utl::info FLW 965 "[file tail $report]: $count route violations"
if {$count == 0} {
  exit
}

open_round 6_1_repaired
set start [round_figures]
prepare_changes
hold_tree 1

for {set pass 1} {$count > 0 && $pass <= 3} {incr pass} {
  set nets [violation_nets $report]
  utl::info FLW 964 "pass $pass: $count violations on [llength $nets] nets, routed again"
  route_again $nets $::env(ECO_ROUND)_violations$pass
  set report $::env(REPORTS_DIR)/5_route_drc_eco_$::env(ECO_ROUND)_violations$pass.rpt
  set count [violation_count $report]
}
finish_routes violations
set opens_report $::env(REPORTS_DIR)/5_route_drc_eco_violations_opens.rpt
if {[file exists $opens_report] && [file mtime $opens_report] >= [file mtime $report]} {
  set count [violation_count $opens_report]
}
if {$count > 0} {
  utl::warn FLW 963 "$count route violations left after three passes"
}

file copy -force $::env(RESULTS_DIR)/6_1_repaired.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_repaired.sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 6_eco_violations
report_state violations
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/top_eco_violations_slew.rpt
check_round $start violations

# the round's result, for the later rounds
file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_repaired.odb
file copy -force $::env(RESULTS_DIR)/6_eco_violations.spef $::env(RESULTS_DIR)/6_1_repaired.spef
