source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/placed_summary.rpt w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

# size
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0
set cell_area 0
set macro_area 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_([A-Z]+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
line [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
line [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
line "threshold flavors: [join [lmap {flavor count} $flavors {format "%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]}] {, }]"

# slack at each corner
foreach corner $::env(CORNERS) {
  line [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# worst setup paths at the slow corner, one for each endpoint
proc worst_paths {title args} {
  line "worst setup paths, $title:"
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 \
                      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    line [format "  %8.1f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
worst_paths "register to register" -from [all_registers] -to [all_registers]
worst_paths "from inputs" -from [all_inputs]
worst_paths "to outputs" -to [all_outputs]
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/placed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  > $::env(REPORTS_DIR)/placed_hold.rpt
