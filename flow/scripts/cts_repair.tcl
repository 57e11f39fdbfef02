set block [ord::get_db_block]

# Each SRAM's clock pin joins the leaf net of the nearest clock buffer that
# drives registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst $net]
      break
    }
  }
}
foreach memory $::memories {
  set clock_pin [$memory findITerm clk]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set nearest_distance inf
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 962 "no register leaf of the clock tree for [$memory getName]"
  }
  $clock_pin connect [lindex $nearest 1]
  utl::info FLW 963 [format "[$memory getName] on [[lindex $nearest 1] getName], %.1f um from its buffer" \
    [ord::dbu_to_microns $nearest_distance]]
}

# The port budgets count from the mean register arrival, so the constraints
# are read again once the tree exists.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/corner_slack.tcl
report_corner_slack 4_corners.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -clocks clk -scenes $corner > $::env(REPORTS_DIR)/4_clock_latency_$corner.rpt
  report_clock_skew -scenes $corner > $::env(REPORTS_DIR)/4_clock_skew_$corner.rpt
}
