# The stock report reads the parasitics for one corner; each corner gets them
# here, and its slack goes to a report of its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_SCRIPTS)/corner_slack.tcl
report_corner_slack 6_corners.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/6_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $::env(REPORTS_DIR)/6_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $::env(REPORTS_DIR)/6_hold_slow.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -clocks clk -scenes $corner > $::env(REPORTS_DIR)/6_clock_latency_$corner.rpt
  report_clock_skew -scenes $corner > $::env(REPORTS_DIR)/6_clock_skew_$corner.rpt
}

# insertion delay at the registers, the SRAMs left out, as sign-off measures it
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
lassign [::clock_arrival::measure clk] name pins means
set report [open $::env(REPORTS_DIR)/6_clock_registers.rpt w]
foreach corner [dict keys $means] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $corner [llength $times] $low $high [expr {[dict get $means $corner] * 1e12}] [expr {$high - $low}]]
}
close $report
