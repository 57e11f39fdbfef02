source $::env(FLOW_SCRIPTS)/corner_slack.tcl
report_corner_slack 5_1_corners.rpt
