# The stock report reads the parasitics once for all corners; each corner
# gets them here before the closing reports.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/6_setup_slow.rpt
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $::env(REPORTS_DIR)/6_hold_$corner.rpt
}
